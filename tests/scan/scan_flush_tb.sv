// Scan flush of the placed netlist: each chain shifts a pseudo-random pattern of its own.
module scan_flush_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Chain lengths and the taps on every scan flop's QN, in shift order
  `include "chains.svh"

  localparam real TESTER_PERIOD = 10.0;  // 100 MHz
  localparam int MARGIN = 16;
  localparam int LOAD_CYCLES = MAX_LENGTH;
  localparam int CYCLES = 2 * MAX_LENGTH + MARGIN;
  localparam int REPORT_LIMIT = 5;

  // PORTS
  logic tester_clock = 1'b0;
  logic scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  wire est_ready;
  wire rpt_valid;
  wire [63:0] rpt_data;
  wire rpt_first;
  wire rpt_last;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;

  ouidah_csi dut (
    .clk          (tester_clock),
    .rst_n        (1'b1),
    .hclk         (tester_clock),
    .hresetn      (1'b1),
    .est_valid    (1'b0),
    .est_ready    (est_ready),
    .est_data     (96'd0),
    .est_port     (4'd0),
    .est_prb      (9'd0),
    .est_last     (1'b0),
    .rpt_valid    (rpt_valid),
    .rpt_ready    (1'b1),
    .rpt_data     (rpt_data),
    .rpt_first    (rpt_first),
    .rpt_last     (rpt_last),
    .ahb_hsel     (1'b0),
    .ahb_haddr    (13'd0),
    .ahb_htrans   (2'b00),
    .ahb_hwrite   (1'b0),
    .ahb_hsize    (3'd2),
    .ahb_hburst   (3'd0),
    .ahb_hprot    (4'd3),
    .ahb_hwdata   (32'd0),
    .ahb_hready   (ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .ahb_hrdata   (ahb_hrdata),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Both clocks come from the one tester clock, in phase.
  always #(TESTER_PERIOD / 2.0) tester_clock = ~tester_clock;

  // PATTERNS
  bit [CYCLES-1:0] stream [CHAINS];
  bit [CYCLES-1:0] observed [CHAINS];
  bit [CYCLES-1:0] observed_unknown [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit [31:0] state;
      state = 32'h2545_F491 ^ (32'h9E37_79B9 * (chain + 1));
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        stream[chain][cycle] = state[31];
      end
    end
  end

  // CHECKS
  int load_errors [CHAINS];
  int unload_errors [CHAINS];

  // Each flop takes the QN of the one before it, so the flop at position k
  // holds the bit shifted in k edges ago, inverted k times, and its own QN
  // inverts it once more. A lockup latch passes the bit unchanged within the
  // same cycle.
  function automatic bit expected_qn(int chain, int position, int cycle);
    return stream[chain][cycle - position] ^ bit'(~position[0]);
  endfunction

  task automatic check_load(int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        if (chain_qn[CHAIN_BASE[chain] + position] !== expected_qn(chain, position, cycle)) begin
          load_errors[chain]++;
          if (load_errors[chain] <= REPORT_LIMIT)
            $display("SCAN FAIL load: chain %0d position %0d holds %b, expected %b", chain, position,
                     chain_qn[CHAIN_BASE[chain] + position], expected_qn(chain, position, cycle));
        end
      end
    end
  endtask

  // Bits of the observed output that differ from a stream delayed by a number
  // of flops, or are unknown, from the first cycle at which that stream can
  // arrive
  function automatic int differences(int chain, int source, int length);
    bit [CYCLES-1:0] expected;
    bit [CYCLES-1:0] window;
    expected = (stream[source] << (length - 1)) ^ {CYCLES{length[0]}};
    window = {CYCLES{1'b1}} << (length - 1);
    return $countones(((observed[chain] ^ expected) | observed_unknown[chain]) & window);
  endfunction

  // For a failing chain, the stream and length that its output does carry
  task automatic explain(int chain);
    for (int source = 0; source < CHAINS; source++) begin
      for (int length = 1; length <= MAX_LENGTH + MARGIN; length++) begin
        if (differences(chain, source, length) == 0) begin
          $display("SCAN FAIL unload: chain %0d carries the pattern of chain %0d through %0d flops", chain, source,
                   length);
          return;
        end
      end
    end
    $display("SCAN FAIL unload: chain %0d carries no chain's pattern through 1 to %0d flops", chain,
             MAX_LENGTH + MARGIN);
  endtask

  // SHIFT
  // Inputs change at the falling edge, and the outputs of the last rising
  // edge are read there too.
  int passed = 0;
  int failed = 0;

  initial begin
    @(negedge tester_clock);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stream[chain][cycle];
      @(negedge tester_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain] === 1'b1;
        observed_unknown[chain][cycle] = $isunknown(scan_out[chain]);
      end
      if (cycle == LOAD_CYCLES - 1) check_load(cycle);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      unload_errors[chain] = differences(chain, chain, CHAIN_LENGTH[chain]);
      if (load_errors[chain] == 0 && unload_errors[chain] == 0) begin
        passed++;
        $display("pass chain %0d: %0d flops, %0d lockup latches, %0d bits out", chain, CHAIN_LENGTH[chain],
                 CHAIN_LOCKUPS[chain], CYCLES - CHAIN_LENGTH[chain] + 1);
      end else begin
        failed++;
        $display("SCAN FAIL chain %0d: %0d of %0d flops wrong after the load, %0d of %0d bits out wrong", chain,
                 load_errors[chain], CHAIN_LENGTH[chain], unload_errors[chain], CYCLES - CHAIN_LENGTH[chain] + 1);
        if (unload_errors[chain] != 0) explain(chain);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "scan flush failed");
    $finish;
  end

endmodule
