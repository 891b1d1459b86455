// Simulation model of the 256 x 128 single-port SRAM macro.
module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [127:0] rd_out;
  input      [7:0]   addr_in;
  input              we_in;
  input      [127:0] wd_in;
  input              clk;
  input              ce_in;

  reg [127:0] words [0:255];

  integer index;

  // A write cycle returns the old word. The output is undefined after a
  // cycle without ce_in, as on the macro. An unknown enable or address that
  // may write makes the words it may reach unknown.
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= {128{1'bx}};
    end else if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= words[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      rd_out <= words[addr_in];
      words[addr_in] <= wd_in;
    end else if (^addr_in !== 1'bx) begin
      rd_out <= {128{1'bx}};
      words[addr_in] <= {128{1'bx}};
    end else begin
      rd_out <= {128{1'bx}};
      for (index = 0; index < 256; index = index + 1) begin
        words[index] <= {128{1'bx}};
      end
    end
  end

endmodule
