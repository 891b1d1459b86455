// Report buffer of one whole report and the report stream port.
module ocsi_pack (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // beat writes from the quantizer, in increasing address order
  input  logic        wr_en,
  input  logic [4:0]  wr_addr,
  input  logic [63:0] wr_data,

  input  logic        report_commit,
  output logic        report_empty,

  // report stream
  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic [63:0] rpt_data,
  output logic        rpt_first,
  output logic        rpt_last
);

  localparam int BEATS = 20;

  // BEAT STORAGE
  logic [BEATS-1:0][63:0] beat;
  logic [4:0]  last_beat;
  logic        clk_last;

  for (genvar k = 0; k < BEATS; k++) begin : g_beat
    logic        clk_beat;
    logic [63:0] data;

    ocsi_icg u_icg (
      .clk         (clk),
      .enable      (wr_en & (wr_addr == 5'(k))),
      .test_enable (scan_en),
      .gated_clk   (clk_beat)
    );

    always_ff @(posedge clk_beat) begin
      data <= wr_data;
    end

    assign beat[k] = data;
  end

  // The highest address written is the report's final beat.
  ocsi_icg u_icg_last (.clk(clk), .enable(wr_en), .test_enable(scan_en), .gated_clk(clk_last));

  always_ff @(posedge clk_last) begin
    last_beat <= wr_addr;
  end

  // READ SIDE
  logic [4:0] read_ptr;
  logic [4:0] next_ptr;
  logic       take;
  logic       advance;
  logic       final_beat;

  assign take = rpt_valid & rpt_ready;
  assign final_beat = read_ptr == last_beat;
  assign advance = take & ~final_beat;
  assign next_ptr = report_commit ? 5'd0 : read_ptr + 5'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      rpt_valid <= 1'b0;
      report_empty <= 1'b1;
      read_ptr <= 5'd0;
      rpt_first <= 1'b0;
      rpt_last <= 1'b0;
    end else if (report_commit) begin
      rpt_valid <= 1'b1;
      report_empty <= 1'b0;
      read_ptr <= 5'd0;
      rpt_first <= 1'b1;
      rpt_last <= last_beat == 5'd0;
    end else if (take) begin
      rpt_valid <= ~final_beat;
      report_empty <= final_beat;
      read_ptr <= next_ptr;
      rpt_first <= 1'b0;
      rpt_last <= ~final_beat & (next_ptr == last_beat);
    end
  end

  // output beat register, loaded ahead of the read pointer
  logic clk_data;

  ocsi_icg u_icg_data (
    .clk         (clk),
    .enable      (report_commit | advance),
    .test_enable (scan_en),
    .gated_clk   (clk_data)
  );

  logic [63:0] next_beat;

  always_comb begin
    next_beat = '0;
    for (int k = 0; k < BEATS; k++) begin
      if (next_ptr == 5'(k)) begin
        next_beat = beat[k];
      end
    end
  end

  always_ff @(posedge clk_data) begin
    rpt_data <= next_beat;
  end

`ifndef SYNTHESIS
  // WRITE AND COMMIT CHECKS
  always @(posedge clk) begin
    if (!rst) begin
      a_commit_empty: assert (!report_commit || report_empty)
        else $error("report_commit while a report is unread");
      a_write_empty: assert (!wr_en || report_empty)
        else $error("report beat written while a report is unread");
      a_write_range: assert (!wr_en || wr_addr < 5'(BEATS))
        else $error("report beat address out of range");
    end
  end
`endif

endmodule
