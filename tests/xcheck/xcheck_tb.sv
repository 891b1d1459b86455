// Four-state check that no control output is unknown once both resets have had their minimum length.
module xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD = 1.176;
  localparam real HCLK_PERIOD = 2.5;
  localparam real HCLK_OFFSET = 0.731;
  localparam real RESET_NS = 20.0;            // 8 cycles of each clock
  localparam int IDLE_CYCLES = 400;           // hclk cycles of idle traffic after the resets
  localparam logic [12:0] REGISTERS [4] = '{13'h000, 13'h004, 13'h008, 13'h00C};
  localparam int CONTROLS = 6;
  localparam string CONTROL_NAMES [CONTROLS] = '{"est_ready", "rpt_valid", "rpt_first", "rpt_last",
                                                 "ahb_hreadyout", "ahb_hresp"};

  // PORTS
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic est_valid = 1'b0;
  wire est_ready;
  logic [95:0] est_data = '0;
  logic [3:0] est_port = '0;
  logic [8:0] est_prb = '0;
  logic est_last = 1'b0;
  wire rpt_valid;
  logic rpt_ready = 1'b1;
  wire [63:0] rpt_data;
  wire rpt_first;
  wire rpt_last;
  logic ahb_hsel = 1'b0;
  logic [12:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = 3'd0;
  logic [3:0] ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  ouidah_csi dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .est_valid    (est_valid),
    .est_ready    (est_ready),
    .est_data     (est_data),
    .est_port     (est_port),
    .est_prb      (est_prb),
    .est_last     (est_last),
    .rpt_valid    (rpt_valid),
    .rpt_ready    (rpt_ready),
    .rpt_data     (rpt_data),
    .rpt_first    (rpt_first),
    .rpt_last     (rpt_last),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hburst   (ahb_hburst),
    .ahb_hprot    (ahb_hprot),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .ahb_hrdata   (ahb_hrdata),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // CLOCKS
  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(HCLK_OFFSET);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // SAMPLES
  // Outputs are sampled at both edges of both clocks, before the edge's own
  // updates, from the end of the minimum reset on.
  bit checking = 0;
  bit in_read = 0;
  int samples = 0;
  int control_unknown [CONTROLS];
  real control_known_from [CONTROLS];
  real first_unknown [CONTROLS];
  int rpt_data_unknown_idle = 0;
  int rpt_data_unknown_valid = 0;
  int rpt_data_valid = 0;
  int hrdata_unknown_idle = 0;
  int hrdata_unknown_read = 0;
  int reads = 0;
  logic [15:0] scan_out_unknown = '0;        // bits ever unknown

  function automatic logic [CONTROLS-1:0] controls_unknown();
    return {$isunknown(ahb_hresp), $isunknown(ahb_hreadyout), $isunknown(rpt_last),
            $isunknown(rpt_first), $isunknown(rpt_valid), $isunknown(est_ready)};
  endfunction

  // Time after which each control output stays known, counted from time 0
  always @(clk or hclk) begin
    logic [CONTROLS-1:0] unknown;
    unknown = controls_unknown();
    for (int k = 0; k < CONTROLS; k++) begin
      if (unknown[k]) control_known_from[k] = -1.0;
      else if (control_known_from[k] < 0.0) control_known_from[k] = $realtime;
    end
    if (checking) begin
      samples++;
      for (int k = 0; k < CONTROLS; k++) begin
        if (unknown[k]) begin
          if (control_unknown[k] == 0) first_unknown[k] = $realtime;
          control_unknown[k]++;
        end
      end
      for (int k = 0; k < 16; k++) if ($isunknown(scan_out[k])) scan_out_unknown[k] = 1'b1;
      if ($isunknown(rpt_data)) begin
        if (rpt_valid === 1'b1) rpt_data_unknown_valid++;
        else rpt_data_unknown_idle++;
      end
      if (rpt_valid === 1'b1) rpt_data_valid++;
      if ($isunknown(ahb_hrdata) && !in_read) hrdata_unknown_idle++;
    end
  end

  initial begin
    for (int k = 0; k < CONTROLS; k++) control_known_from[k] = -1.0;
  end

  // REGISTER READS
  task automatic ahb_read(input logic [12:0] address);
    @(posedge hclk);
    #(0.5);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
    #(0.5);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    in_read = 1;
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
    reads++;
    if ($isunknown(ahb_hrdata)) begin
      hrdata_unknown_read++;
      $display("XCHECK FAIL ahb_hrdata is %h at the end of the read of 0x%03h (%0.3f ns)", ahb_hrdata, address,
               $realtime);
    end
    in_read = 0;
  endtask

  // SEQUENCE
  // Both resets are low from time 0, as at power-up, for their minimum
  // length, and rise together.
  initial begin
    #(RESET_NS);
    checking = 1;
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (4) @(posedge hclk);
    foreach (REGISTERS[k]) ahb_read(REGISTERS[k]);
    repeat (IDLE_CYCLES) @(posedge hclk);
    foreach (REGISTERS[k]) ahb_read(REGISTERS[k]);
    repeat (4) @(posedge hclk);
    report();
    $finish;
  end

  // REPORT
  int passed = 0;
  int failed = 0;

  function automatic string known_from(int k);
    return control_known_from[k] < 0.0 ? "never" : $sformatf("%0.3f ns", control_known_from[k]);
  endfunction

  task automatic judge(input bit pass, input string line);
    if (pass) begin
      passed++;
      $display("pass %s", line);
    end else begin
      failed++;
      $display("XCHECK FAIL %s", line);
      $error("%s", line);
    end
  endtask

  task automatic report();
    $display("%0d samples from %0.1f ns to %0.1f ns", samples, RESET_NS, $realtime);
    for (int k = 0; k < CONTROLS; k++) begin
      judge(control_unknown[k] == 0,
            $sformatf("%-14s known from %s, unknown at %0d samples%s", CONTROL_NAMES[k], known_from(k),
                      control_unknown[k],
                      control_unknown[k] == 0 ? "" : $sformatf(", first at %0.3f ns", first_unknown[k])));
    end
    // In functional mode scan_out shows each chain's last flop, which has no defined value
    $display("scan_out bits unknown (allowed with scan_en low): %b", scan_out_unknown);
    judge(rpt_data_unknown_valid == 0,
          $sformatf("rpt_data       unknown at %0d of %0d samples with rpt_valid high, %0d otherwise (allowed)",
                    rpt_data_unknown_valid, rpt_data_valid, rpt_data_unknown_idle));
    judge(hrdata_unknown_read == 0 && reads == 2 * $size(REGISTERS),
          $sformatf("ahb_hrdata     unknown at %0d of %0d read data phases, at %0d samples outside them (allowed)",
                    hrdata_unknown_read, reads, hrdata_unknown_idle));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) $display("XCHECK PASS");
  endtask

endmodule
