// Grid-table SRAM with its read port and the arbitration of fabric writes.
module ocsi_grid (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // WRITE REQUEST FROM THE FABRIC SIDE
  input  logic         grid_req,
  input  logic [7:0]   grid_addr,
  input  logic [127:0] grid_data,
  output logic         grid_done,
  output logic         grid_accept,

  // OCCASION STATE
  input  logic         table_in_use,
  input  logic         first_beat_accept,

  // READ PORT
  input  logic         rd_en,
  input  logic [7:0]   rd_addr,
  output logic [127:0] rd_data
);

  logic         decide;
  logic         write_accept;
  logic         access;
  logic         done_q;
  logic         mem_ce;
  logic         mem_we;
  logic         read_pending;
  logic [7:0]   mem_addr;
  logic [127:0] mem_wdata;
  logic [127:0] mem_rdata;
  logic [127:0] read_data;
  logic         addr_clk;
  logic         wdata_clk;
  logic         rdata_clk;

  // DECISION
  // A request is decided in its first cycle. grid_req is still high in the
  // cycle of grid_done, so done_q keeps it from being decided twice.
  assign decide = grid_req && !done_q;
  assign write_accept = decide && !table_in_use && !first_beat_accept;
  assign access = write_accept || rd_en;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_q <= 1'b0;
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      done_q <= decide;
      mem_ce <= access;
      mem_we <= write_accept;
      read_pending <= mem_ce && !mem_we;
    end
  end

  assign grid_done = done_q;
  assign grid_accept = mem_we;  // the accepted word is written in this cycle

  // MACRO INPUT REGISTERS
  ocsi_icg u_addr_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (addr_clk)
  );

  always_ff @(posedge addr_clk) begin
    mem_addr <= write_accept ? grid_addr : rd_addr;
  end

  // grid_data comes from the fabric side's holding register, which stays
  // unchanged while grid_req is high.
  ocsi_icg u_wdata_gate (
    .clk         (clk),
    .enable      (write_accept),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    mem_wdata <= grid_data;
  end

  // MACRO
  ocsi_sram_256x128 u_table (
    .clk   (clk),
    .ce    (mem_ce),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (mem_wdata),
    .rdata (mem_rdata)
  );

  // READ DATA REGISTER
  ocsi_icg u_rdata_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    read_data <= mem_rdata;
  end

  assign rd_data = read_data;

  // CHECKS
`ifndef SYNTHESIS
  // Reads come only while the table is in use, when every write is refused.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(write_accept && rd_en))
        else $error("grid table read and write in the same cycle");
    end
  end
`endif

endmodule
