// Self-checking testbench of the Ouidah-CSI block.
module ouidah_csi_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // CONSTANTS
  localparam int CASE_WORDS = 32768;
  localparam logic [31:0] CASE_MAGIC = 32'h0C51_0001;
  localparam logic [31:0] ID_VALUE = 32'h0C51_0100;
  localparam logic [31:0] CONFIG_RESET = 32'h0000_0048;
  localparam logic [12:0] ADDR_ID = 13'h000;
  localparam logic [12:0] ADDR_CTRL = 13'h004;
  localparam logic [12:0] ADDR_CONFIG = 13'h008;
  localparam logic [12:0] ADDR_STATUS = 13'h00C;
  localparam logic [12:0] ADDR_GRID = 13'h1000;
  localparam int CORE_READY = 0;
  localparam int BUSY = 1;
  localparam int GRID_ERR = 2;
  localparam int FRAME_ERR = 3;
  localparam int OCCASION_PERIOD = 102000;  // clk cycles between occasions of a power workload, 120 us
  localparam int WINDOW_OCCASIONS = 2;
  // A build for another lane count than the design's default defines
  // BENCH_LANES, which the bench passes to the design.
`ifdef BENCH_LANES
  localparam int LANES = `BENCH_LANES;
`else
  localparam int LANES = 3;
`endif
  localparam int PRB_LANE_LIMIT = 546;
  localparam real HCLK_PERIOD = 2.5;
  localparam real HCLK_OFFSET = 0.731;
  localparam int RESET_MIN_CYCLES = 8;
  localparam int RESET_SETTLE = 5;         // edges after a reset falls before outputs are judged
  localparam int COPY_WAIT = 64;           // hclk cycles allowed for a configuration copy
  localparam int AHB_WAIT_LIMIT = 2000;
  localparam real HCLK_FIRST_EDGE = HCLK_OFFSET + HCLK_PERIOD / 2.0;
  localparam int COMMIT_ANSWER_EDGES = 3;  // clk edges from the core's first sample of a commit to its answer
  localparam real EDGE_MARGIN = 0.001;     // ns within which a clk and an hclk edge count as coincident
  localparam real RESET_QUIET_NS = 25.0;   // commits this soon after a reset change are not timed
  localparam int BEAT_WAIT_LIMIT = 20000;
  localparam int FIRST_BEAT_WAIT_LIMIT = 200000;
  localparam int MAX_ERRORS = 10;
  localparam int AHB_OKAY = 0;
  localparam int AHB_ERROR = 1;
  localparam int AHB_ABORTED = 2;
  localparam int RESET_CORE = 1;
  localparam int RESET_FABRIC = 2;
  localparam int RESET_BOTH = 3;

  // PORTS
  logic clk;
  logic rst_n;
  logic hclk;
  logic hresetn;
  logic est_valid;
  wire est_ready;
  logic [95:0] est_data;
  logic [3:0] est_port;
  logic [8:0] est_prb;
  logic est_last;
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
  logic [2:0] ahb_hburst = 3'b000;
  logic [3:0] ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  // One slave on the bus, so the bus ready is its own.
  assign ahb_hready = ahb_hreadyout;

`ifdef BENCH_LANES
  ouidah_csi #(.LANES(LANES)) dut (
`else
  ouidah_csi dut (
`endif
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
    .ahb_hready   (ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .ahb_hrdata   (ahb_hrdata),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // RUN SETTINGS
  string test_name = "full";
  int seed = 1;
  real clk_period = 1.176;
  real reset_min_ns = 20.0;
  real clk_skew = 0.2;
  real hclk_skew = 0.5;
  longint watchdog_cycles = 0;
  int first_access_delay = 1;              // fabric cycles from the pin's first edge to the first cycle after reset

  // CLOCKS
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.176;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #(HCLK_OFFSET);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // Counters advance after the edge, so every process that wakes on an edge
  // reads the same count.
  longint cycle = 0;
  longint hcycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge hclk) hcycle <= hcycle + 1;

  // FAILURES
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %s (test %s, %0.3f ns, clk cycle %0d)", message, test_name, $realtime, cycle);
    $error("%s", message);
    if (errors >= MAX_ERRORS) finish_run();
  endtask

  task automatic note(input string message);
    $display("NOTE %s", message);
  endtask

  // CASE FILE
  logic [127:0] case_mem [CASE_WORDS];
  logic [31:0] case_config;
  int grid_words;
  int occasions;
  int case_ports;
  int case_subbands;
  int occ_header [];
  int occ_beats [];
  int occ_reports [];
  int occ_latency [];
  int occ_flags [];

  task automatic load_case();
    string path;
    int index;
    path = {"tests/cases/", test_name, ".hex"};
    foreach (case_mem[i]) case_mem[i] = '0;
    $readmemh(path, case_mem);
    if (case_mem[0][127:96] !== CASE_MAGIC) begin
      fail($sformatf("case file %s missing or without its header word", path));
      finish_run();
    end
    case_config = case_mem[0][95:64];
    grid_words = int'(case_mem[0][63:32]);
    occasions = int'(case_mem[0][31:0]);
    case_ports = (case_config[1:0] < 2) ? 16 : 8;
    case_subbands = int'(case_config[10:6]);
    if (grid_words > 256) fail($sformatf("case file gives %0d grid words, the window holds 256", grid_words));
    occ_header = new[occasions];
    occ_beats = new[occasions];
    occ_reports = new[occasions];
    occ_latency = new[occasions];
    occ_flags = new[occasions];
    index = 1 + grid_words;
    for (int k = 0; k < occasions; k++) begin
      if (index >= CASE_WORDS) begin
        fail("case file longer than the bench's array");
        finish_run();
      end
      occ_header[k] = index;
      occ_beats[k] = int'(case_mem[index][31:0]);
      occ_reports[k] = int'(case_mem[index][63:32]);
      occ_latency[k] = int'((LANES == 3) ? case_mem[index][127:104] : case_mem[index][95:64]);
      occ_flags[k] = int'(case_mem[index][103:96]);
      if (occ_reports[k] != 0 && occ_reports[k] != 2 + case_subbands)
        fail($sformatf("occasion %0d lists %0d report beats, the configuration gives %0d", k, occ_reports[k], 2 + case_subbands));
      if (occ_reports[k] != 0 && (case_mem[index + 1 + occ_beats[k]][64] !== 1'b1
                                  || case_mem[index + occ_beats[k] + occ_reports[k]][65] !== 1'b1))
        fail($sformatf("occasion %0d report lacks its first or last mark", k));
      index += 1 + occ_beats[k] + occ_reports[k];
    end
    if (index > CASE_WORDS) begin
      fail("case file longer than the bench's array");
      finish_run();
    end
    $display("case %s: CONFIG 0x%08h, %0d grid words, %0d occasions", path, case_config, grid_words, occasions);
  endtask

  // OCCASION RECORD
  class occasion_run;
    int index;
    int beat_base;
    int beats;
    int report_base;
    int report_beats;
    int latency_expected;
    int flags;
    bit expect_report;
    bit gaps;
    bit stall;
    int take_limit;
    longint first_beat_cycle;
    longint prb0_end_cycle;
    longint last_beat_cycle;
    longint valid_cycle;
    longint done_cycle;
    int transferred;
    int taken;
    int stall_left;
    int latency;
    bit done;

    function new(int k, int header, int beat_count, int report_count, int latency_value, int flag_bits);
      index = k;
      beat_base = header + 1;
      beats = beat_count;
      report_base = header + 1 + beat_count;
      report_beats = report_count;
      latency_expected = latency_value;
      flags = flag_bits;
      expect_report = (report_count > 0) && !flag_bits[0];
      gaps = flag_bits[1];
      stall = flag_bits[2];
      take_limit = -1;
      first_beat_cycle = -1;
      prb0_end_cycle = -1;
      last_beat_cycle = -1;
      valid_cycle = -1;
      done_cycle = -1;
      transferred = 0;
      taken = 0;
      stall_left = 0;
      latency = -1;
      done = 0;
    endfunction
  endclass

  function automatic occasion_run make_run(int k);
    occasion_run run;
    run = new(k, occ_header[k], occ_beats[k], occ_reports[k], occ_latency[k], occ_flags[k]);
    return run;
  endfunction

  // SHARED STATE
  occasion_run pending [$];                // reports due, oldest first
  bit monitor_on = 0;
  bit hold_off = 0;                        // a report is unread, so est_ready must stay low
  bit bus_noise = 0;                       // idle AHB cycles carry random values
  bit fabric_reset_active = 0;
  bit ahb_busy = 0;
  bit ahb_check_on = 0;
  longint ahb_address_count = 0;
  longint ahb_address_hcycle = 0;
  real ahb_address_ns = 0.0;
  longint ahb_done_hcycle = 0;
  int latency_max = -1;
  int latency_reference = -1;
  int latency_unchecked = 0;
  longint prb_cycles_max = -1;
  real window_start_ns = -1.0;
  real window_end_ns = -1.0;

  // REPORT MONITOR
  bit stalled_before = 0;
  logic [65:0] stalled_beat;

  always @(posedge clk) begin : report_monitor
    occasion_run head;
    logic [65:0] beat;
    logic [65:0] expected;
    beat = {rpt_last, rpt_first, rpt_data};
    if (monitor_on) begin
      if (stalled_before && (rpt_valid !== 1'b1 || beat !== stalled_beat))
        fail($sformatf("report beat changed while stalled: %h became %h (valid %b)", stalled_beat, beat, rpt_valid));
      stalled_before = 0;
      if (rpt_valid === 1'b1) begin
        if (pending.size() == 0) begin
          fail("rpt_valid high with no report due");
        end else if (pending[0].last_beat_cycle < 0) begin
          fail($sformatf("rpt_valid high before the last beat of occasion %0d", pending[0].index));
          void'(pending.pop_front());
        end else begin
          head = pending[0];
          if (head.valid_cycle < 0) begin
            head.valid_cycle = cycle;
            head.latency = int'(cycle - head.last_beat_cycle);
          end
          if (rpt_ready === 1'b1) begin
            expected = case_mem[head.report_base + head.taken][65:0];
            if (beat !== expected)
              fail($sformatf("occasion %0d report beat %0d: got last %b first %b data %h, expected last %b first %b data %h",
                             head.index, head.taken, beat[65], beat[64], beat[63:0], expected[65], expected[64], expected[63:0]));
            head.taken++;
            if (head.taken == head.report_beats) begin
              head.done = 1;
              head.done_cycle = cycle;
              void'(pending.pop_front());
              hold_off <= 1'b0;
            end
          end else begin
            stalled_before = 1;
            stalled_beat = beat;
          end
        end
      end else if (rpt_valid !== 1'b0) begin
        fail("rpt_valid unknown");
      end
    end else begin
      stalled_before = 0;
    end

    // Ready policy of the head report
    if (pending.size() > 0) begin
      head = pending[0];
      if (head.take_limit >= 0 && head.taken >= head.take_limit)
        rpt_ready <= 1'b0;
      else if (head.stall && head.taken == 0 && (head.valid_cycle < 0 || head.stall_left > 0)) begin
        rpt_ready <= 1'b0;
        if (head.valid_cycle >= 0) head.stall_left--;
      end else if (head.stall)
        rpt_ready <= 1'($urandom_range(0, 1));
      else
        rpt_ready <= 1'b1;
    end else begin
      rpt_ready <= 1'b1;
    end
  end

  // STREAM AND RESET CHECKS
  int core_low_edges = 0;
  int core_since_release = 1000;
  int fabric_low_edges = 0;
  int fabric_since_release = 1000;

  always @(posedge clk) begin : core_reset_check
    if (rst_n === 1'b0) begin
      core_low_edges++;
      core_since_release = 0;
    end else begin
      if (core_low_edges > 0) core_since_release = 0;
      core_low_edges = 0;
      if (core_since_release < 1000) core_since_release++;
    end
    if (core_low_edges >= RESET_SETTLE || (rst_n === 1'b1 && core_since_release <= 2)) begin
      if (est_ready !== 1'b0) fail("est_ready not low while the core is in reset");
      if (rpt_valid !== 1'b0) fail("rpt_valid not low while the core is in reset");
    end
    if (hold_off && rst_n === 1'b1 && est_ready !== 1'b0)
      fail("est_ready high while a report is unread");
  end

  always @(posedge hclk) begin : fabric_reset_check
    if (hresetn === 1'b0) begin
      fabric_low_edges++;
      fabric_since_release = 0;
    end else begin
      if (fabric_low_edges > 0) fabric_since_release = 0;
      fabric_low_edges = 0;
      if (fabric_since_release < 1000) fabric_since_release++;
    end
    if (fabric_low_edges >= RESET_SETTLE && ahb_hreadyout !== 1'b1)
      fail("ahb_hreadyout not high while the fabric side is in reset");
  end

  // AHB PROTOCOL CHECK
  bit data_phase = 0;
  bit error_first = 0;

  always @(posedge hclk) begin : ahb_protocol_check
    bit checking;
    checking = ahb_check_on && hresetn === 1'b1 && fabric_since_release > 2 && !fabric_reset_active;
    if (checking) begin
      if (error_first && !(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b1))
        fail("ERROR response not completed in its second cycle");
      if (data_phase) begin
        if (ahb_hreadyout === 1'b1 && ahb_hresp === 1'b1 && !error_first)
          fail("ERROR response without its first cycle");
      end else if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        fail("idle bus cycle without a zero-wait OKAY");
      end
      if (ahb_hreadyout === 1'bx || ahb_hresp === 1'bx) fail("AHB response unknown");
    end
    error_first = data_phase && ahb_hreadyout === 1'b0 && ahb_hresp === 1'b1;
    if (hresetn !== 1'b1 || fabric_reset_active) data_phase = 0;
    else if (ahb_hreadyout === 1'b1) data_phase = (ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1);
  end

  // IDLE BUS VALUES
  always @(posedge hclk) begin : ahb_idle_driver
    if (!ahb_busy) begin
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
      if (bus_noise) begin
        ahb_haddr <= 13'($urandom);
        ahb_hwrite <= 1'($urandom);
        ahb_hsize <= 3'($urandom);
        ahb_hwdata <= $urandom;
        ahb_hburst <= 3'($urandom);
        ahb_hprot <= 4'($urandom);
        // Another slave's transfer, or our select with an idle transfer.
        case ($urandom_range(0, 3))
          0: ahb_htrans <= 2'b10;
          1: ahb_hsel <= 1'b1;
          default: ;
        endcase
      end
    end
  end

  // AHB MASTER
  int commit_waits_min = -1;
  int commit_waits_max = -1;

  task automatic ahb_access(input bit write, input logic [12:0] addr, input logic [31:0] wdata,
                            input logic [2:0] size, output logic [31:0] rdata, output int status);
    int waits;
    rdata = '0;
    while (ahb_busy) @(posedge hclk);
    ahb_busy = 1;
    @(posedge hclk);
    #(hclk_skew);
    if (fabric_reset_active) begin
      status = AHB_ABORTED;
      ahb_busy = 0;
      return;
    end

    // Address phase
    ahb_hsel = 1'b1;
    ahb_haddr = addr;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = size;
    ahb_hburst = bus_noise ? 3'($urandom) : 3'b000;
    ahb_hprot = bus_noise ? 4'($urandom) : 4'b0011;
    waits = 0;
    do begin
      @(posedge hclk);
      if (fabric_reset_active) begin
        status = AHB_ABORTED;
        ahb_busy = 0;
        return;
      end
      waits++;
      if (waits > AHB_WAIT_LIMIT) begin
        fail($sformatf("AHB address phase at 0x%03h never taken", addr));
        status = AHB_ABORTED;
        ahb_busy = 0;
        return;
      end
    end while (ahb_hready !== 1'b1);
    ahb_address_count++;
    ahb_address_hcycle = hcycle;
    ahb_address_ns = $realtime;
    #(hclk_skew);

    // Data phase
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_haddr = bus_noise ? 13'($urandom) : addr;
    ahb_hwdata = write ? wdata : (bus_noise ? $urandom : 32'h0);
    waits = 0;
    do begin
      @(posedge hclk);
      if (fabric_reset_active) begin
        status = AHB_ABORTED;
        ahb_busy = 0;
        return;
      end
      waits++;
      if (waits > AHB_WAIT_LIMIT) begin
        fail($sformatf("AHB transfer at 0x%03h never completed", addr));
        status = AHB_ABORTED;
        ahb_busy = 0;
        return;
      end
    end while (ahb_hreadyout !== 1'b1);
    if (ahb_hresp === 1'b1) status = AHB_ERROR;
    else if (ahb_hresp === 1'b0) status = AHB_OKAY;
    else begin
      fail($sformatf("AHB response unknown at 0x%03h", addr));
      status = AHB_ERROR;
    end
    rdata = ahb_hrdata;
    ahb_done_hcycle = hcycle;
    ahb_busy = 0;
    if (write && addr >= ADDR_GRID && addr[3:2] == 2'd3 && size == 3'd2)
      check_commit_time(ahb_address_ns, waits, status);
  endtask

  // GRID COMMIT TIMING
  // The count follows from the phase of the two clocks, as the interface gives it. Commits
  // near a reset change are left out and counted, and so are commits whose edges coincide.
  int commits_timed = 0;
  int commits_untimed = 0;
  real reset_change_ns = 0.0;
  real commit_idle_ns = 0.0;

  function automatic real next_edge(input real t, input real first, input real period);
    return first + ($floor((t - first) / period) + 1.0) * period;
  endfunction

  function automatic bit near_edge(input real t, input real first, input real period);
    real offset;
    offset = (t - first) - $floor((t - first) / period) * period;
    return offset < EDGE_MARGIN || offset > period - EDGE_MARGIN;
  endfunction

  task automatic check_commit_time(input real address_ns, input int waits, input int status);
    real launch_ns;
    real sample_ns;
    real answer_ns;
    real seen_ns;
    real release_ns;
    int expected;
    if (status == AHB_ABORTED || rst_n !== 1'b1 || hresetn !== 1'b1
        || address_ns - reset_change_ns < RESET_QUIET_NS) begin
      commits_untimed++;
      commit_idle_ns = 0.0;
      return;
    end

    // Launch, once the previous commit's crossing is idle
    launch_ns = (address_ns > commit_idle_ns ? address_ns : commit_idle_ns) + HCLK_PERIOD;
    sample_ns = next_edge(launch_ns, clk_period / 2.0, clk_period);
    answer_ns = sample_ns + COMMIT_ANSWER_EDGES * clk_period;
    seen_ns = next_edge(answer_ns, HCLK_FIRST_EDGE, HCLK_PERIOD);
    expected = int'((seen_ns - address_ns) / HCLK_PERIOD) + 3 + (status == AHB_ERROR ? 1 : 0);

    // The request falls two hclk edges after the answer is seen, and the answer follows it down.
    release_ns = next_edge(seen_ns + 2.0 * HCLK_PERIOD, clk_period / 2.0, clk_period) + 2.0 * clk_period;
    commit_idle_ns = next_edge(release_ns, HCLK_FIRST_EDGE, HCLK_PERIOD) + HCLK_PERIOD;
    if (near_edge(launch_ns, clk_period / 2.0, clk_period) || near_edge(answer_ns, HCLK_FIRST_EDGE, HCLK_PERIOD)
        || near_edge(seen_ns + 2.0 * HCLK_PERIOD, clk_period / 2.0, clk_period)
        || near_edge(release_ns, HCLK_FIRST_EDGE, HCLK_PERIOD)) begin
      commits_untimed++;
      return;
    end

    commits_timed++;
    commit_waits_min = (commit_waits_min < 0 || waits < commit_waits_min) ? waits : commit_waits_min;
    commit_waits_max = waits > commit_waits_max ? waits : commit_waits_max;
    if (waits != expected)
      fail($sformatf("grid commit with %s took %0d hclk cycles, expected %0d for its clock phase (core sample %0.3f ns after launch)",
                     status_name(status), waits, expected, sample_ns - launch_ns));
  endtask

  function automatic string status_name(int status);
    case (status)
      AHB_OKAY: return "OKAY";
      AHB_ERROR: return "ERROR";
      default: return "ABORTED";
    endcase
  endfunction

  // REGISTER ACCESS
  task automatic reg_write(input logic [12:0] addr, input logic [31:0] data, input int expect_status = AHB_OKAY,
                           input logic [2:0] size = 3'd2);
    logic [31:0] unused;
    int status;
    ahb_access(1'b1, addr, data, size, unused, status);
    if (status != expect_status && status != AHB_ABORTED)
      fail($sformatf("write of 0x%08h to 0x%03h (size %0d): %s, expected %s", data, addr, size,
                     status_name(status), status_name(expect_status)));
  endtask

  task automatic reg_read(input logic [12:0] addr, output logic [31:0] data, input int expect_status = AHB_OKAY,
                          input logic [2:0] size = 3'd2);
    int status;
    ahb_access(1'b0, addr, 32'h0, size, data, status);
    if (status != expect_status && status != AHB_ABORTED)
      fail($sformatf("read of 0x%03h (size %0d): %s, expected %s", addr, size, status_name(status), status_name(expect_status)));
  endtask

  task automatic reg_expect(input logic [12:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: read 0x%08h from 0x%03h, expected 0x%08h under mask 0x%08h", what, data, addr, expected, mask));
  endtask

  task automatic read_status(output logic [31:0] data);
    reg_read(ADDR_STATUS, data);
  endtask

  task automatic wait_core_ready();
    logic [31:0] data;
    for (int i = 0; i < 200; i++) begin
      read_status(data);
      if (data[CORE_READY] === 1'b1) return;
    end
    fail("STATUS.CORE_READY never rose");
  endtask

  task automatic clear_status_errors();
    reg_write(ADDR_STATUS, 32'h0000_000C);
    reg_expect(ADDR_STATUS, 32'h0, 32'h0000_000C, "STATUS error bits after clearing");
  endtask

  task automatic wait_copy();
    repeat (COPY_WAIT) @(posedge hclk);
  endtask

  task automatic write_configuration();
    reg_write(ADDR_CONFIG, case_config);
    reg_expect(ADDR_CONFIG, case_config, 32'hFFFF_FFFF, "CONFIG read back");
    reg_write(ADDR_CTRL, 32'h1);
    reg_expect(ADDR_CTRL, 32'h1, 32'h1, "CTRL read back");
    wait_copy();
  endtask

  // GRID TABLE
  task automatic grid_slices(input int word, input logic [127:0] data);
    int order [3];
    int pick;
    int swap;
    order = '{0, 1, 2};
    if (bus_noise) begin
      for (int i = 2; i > 0; i--) begin
        pick = $urandom_range(0, i);
        swap = order[i];
        order[i] = order[pick];
        order[pick] = swap;
      end
    end
    foreach (order[i])
      reg_write(ADDR_GRID + 13'(word * 16 + order[i] * 4), data[32 * order[i] +: 32]);
  endtask

  task automatic grid_commit(input int word, input logic [127:0] data, output int status);
    logic [31:0] unused;
    ahb_access(1'b1, ADDR_GRID + 13'(word * 16 + 12), data[127:96], 3'd2, unused, status);
  endtask

  task automatic grid_write(input int word, input logic [127:0] data, output int status);
    grid_slices(word, data);
    grid_commit(word, data, status);
  endtask

  function automatic logic [127:0] grid_word(int word);
    return case_mem[1 + word];
  endfunction

  task automatic load_grid();
    int status;
    for (int g = 0; g < grid_words; g++) begin
      grid_write(g, grid_word(g), status);
      if (status != AHB_OKAY) fail($sformatf("grid word %0d load: %s", g, status_name(status)));
    end
  endtask

  // RESETS
  task automatic first_access_wait();
    repeat (first_access_delay) @(posedge hclk);
  endtask

  task automatic core_reset_start();
    rst_n = 1'b0;
    reset_change_ns = $realtime;
    monitor_on = 0;
    pending.delete();
    hold_off = 1'b0;
  endtask

  task automatic core_reset_end();
    rst_n = 1'b1;
    reset_change_ns = $realtime;
    monitor_on = 1;
  endtask

  task automatic fabric_reset_start();
    hresetn = 1'b0;
    reset_change_ns = $realtime;
    fabric_reset_active = 1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
  endtask

  task automatic fabric_reset_end();
    hresetn = 1'b1;
    reset_change_ns = $realtime;
    fabric_reset_active = 0;
  endtask

  task automatic random_phase();
    #(clk_period * real'($urandom_range(1, 99)) / 100.0);
  endtask

  // ESTIMATE DRIVER
  bit est_quiet = 1;                       // idle cycles hold the last values

  task automatic est_idle();
    est_valid = 1'b0;
    if (!est_quiet) begin
      est_data = {$urandom, $urandom, $urandom};
      est_port = 4'($urandom);
      est_prb = 9'($urandom);
      est_last = 1'($urandom);
    end
  endtask

  task automatic drive_beats(occasion_run run);
    logic [127:0] word;
    int waited;
    int limit;
    @(posedge clk);
    #(clk_skew);
    for (int i = 0; i < run.beats; i++) begin
      word = case_mem[run.beat_base + i];
      if (run.gaps && i > 0 && $urandom_range(0, 2) == 0) begin
        est_idle();
        repeat ($urandom_range(1, 6)) @(posedge clk);
        #(clk_skew);
      end
      est_valid = 1'b1;
      est_data = word[95:0];
      est_port = word[99:96];
      est_prb = word[108:100];
      est_last = word[109];
      limit = (i == 0) ? FIRST_BEAT_WAIT_LIMIT : BEAT_WAIT_LIMIT;
      waited = 0;
      do begin
        @(posedge clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("occasion %0d beat %0d never accepted", run.index, i));
          est_idle();
          return;
        end
      end while (est_ready !== 1'b1);
      run.transferred++;
      if (i == 0) run.first_beat_cycle = cycle;
      if (i == case_ports - 1) run.prb0_end_cycle = cycle;
      if (i == run.beats - 1) run.last_beat_cycle = cycle;
      #(clk_skew);
      if (i == run.beats - 1 && run.expect_report) hold_off = 1'b1;
    end
    est_idle();
  endtask

  // A beat that can never start an occasion, held until taken.
  task automatic drive_filler_beat(input string what);
    int waited;
    @(posedge clk);
    #(clk_skew);
    est_valid = 1'b1;
    est_data = {$urandom, $urandom, $urandom};
    est_port = 4'd1;
    est_prb = case_config[24:16];
    est_last = 1'b0;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      if (waited > BEAT_WAIT_LIMIT) begin
        fail($sformatf("filler beat never accepted %s", what));
        est_idle();
        return;
      end
    end while (est_ready !== 1'b1);
    #(clk_skew);
    est_idle();
  endtask

  // OCCASIONS
  task automatic wait_transferred(occasion_run run, int count);
    while (run.transferred < count) @(posedge clk);
  endtask

  task automatic wait_report(occasion_run run);
    longint limit;
    limit = (run.latency_expected > 0) ? longint'(run.latency_expected) + 2000 : 100000;
    limit += 64 * run.report_beats + 1000;
    while (!run.done) begin
      @(posedge clk);
      if (run.last_beat_cycle >= 0 && cycle - run.last_beat_cycle > limit) begin
        fail($sformatf("occasion %0d report incomplete after %0d cycles (%0d of %0d beats taken)", run.index,
                       limit, run.taken, run.report_beats));
        pending.delete();
        hold_off = 1'b0;
        return;
      end
    end
  endtask

  task automatic check_latency(occasion_run run);
    if (!run.done) return;
    if (run.latency > latency_max) latency_max = run.latency;
    if (run.latency_expected != 0) begin
      if (run.latency != run.latency_expected)
        fail($sformatf("occasion %0d latency %0d cycles, expected %0d", run.index, run.latency, run.latency_expected));
    end else begin
      latency_unchecked++;
    end
    if (latency_reference < 0) latency_reference = run.latency;
    else if (run.latency != latency_reference)
      fail($sformatf("occasion %0d latency %0d cycles differs from %0d earlier under the same configuration", run.index,
                     run.latency, latency_reference));
  endtask

  task automatic check_prb_cycles(occasion_run run);
    int prbs;
    int expected;
    longint per_prb;
    prbs = run.beats / case_ports;
    if (prbs < 2 || run.prb0_end_cycle < 0 || run.last_beat_cycle < 0) return;
    per_prb = (run.last_beat_cycle - run.prb0_end_cycle + longint'(prbs) - 2) / (longint'(prbs) - 1);
    $display("occasion %0d: %0d PRBs, %0d cycles per PRB after the first", run.index, prbs, per_prb);
    if (per_prb > prb_cycles_max) prb_cycles_max = per_prb;
    // the lanes take the 4E products of a PRB, LANES a cycle
    expected = (2 * case_ports * (case_ports + 1) + LANES - 1) / LANES;
    if (per_prb != longint'(expected))
      fail($sformatf("occasion %0d takes %0d cycles per PRB, expected %0d at %0d lanes", run.index, per_prb, expected,
                     LANES));
  endtask

  task automatic busy_probe(occasion_run run);
    logic [31:0] data;
    wait_transferred(run, (run.beats + 1) / 2);
    read_status(data);
    if (data[BUSY] !== 1'b1) fail($sformatf("STATUS.BUSY 0 during occasion %0d (0x%08h)", run.index, data));
  endtask

  task automatic status_after(occasion_run run, input bit grid_error);
    logic [31:0] data;
    logic frame_error;
    frame_error = case_mem[run.report_base][29];
    repeat (8) @(posedge hclk);
    read_status(data);
    if (data[BUSY] !== 1'b0) fail($sformatf("STATUS.BUSY 1 after occasion %0d's report (0x%08h)", run.index, data));
    if (data[CORE_READY] !== 1'b1) fail($sformatf("STATUS.CORE_READY 0 after occasion %0d (0x%08h)", run.index, data));
    if (data[FRAME_ERR] !== frame_error)
      fail($sformatf("STATUS.FRAME_ERR %b after occasion %0d, report says %b", data[FRAME_ERR], run.index, frame_error));
    if (data[GRID_ERR] !== grid_error)
      fail($sformatf("STATUS.GRID_ERR %b after occasion %0d, expected %b", data[GRID_ERR], run.index, grid_error));
    if (data[3:2] != 2'b00) clear_status_errors();
  endtask

  task automatic run_occasion(occasion_run run, input bit probe);
    if (run.expect_report) pending.push_back(run);
    fork
      drive_beats(run);
      if (probe && run.expect_report) busy_probe(run);
    join
    if (run.expect_report) begin
      wait_report(run);
      check_latency(run);
      if (probe) status_after(run, 1'b0);
    end
  endtask

  function automatic bit is_normal(int k);
    return occ_reports[k] > 0 && !occ_flags[k][0];
  endfunction

  task automatic run_all_normal(input bit probe, input bit force_gaps = 0, input bit force_stall = 0);
    occasion_run run;
    for (int k = 0; k < occasions; k++) begin
      if (!is_normal(k)) continue;
      run = make_run(k);
      run.gaps |= force_gaps;
      run.stall |= force_stall;
      run.stall_left = 200 + $urandom_range(0, 63);
      run_occasion(run, probe);
    end
  endtask

  // REGISTER CHECKS
  task automatic register_checks();
    logic [31:0] data;
    reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    reg_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL reset value");
    reg_expect(ADDR_CONFIG, CONFIG_RESET, 32'hFFFF_FFFF, "CONFIG reset value");
    reg_expect(ADDR_STATUS, 32'h1, 32'hFFFF_FFFF, "STATUS after reset");

    // Read-only and unmapped addresses
    reg_write(ADDR_ID, 32'hFFFF_FFFF);
    reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_expect(ADDR_STATUS, 32'h1, 32'hFFFF_FFFF, "STATUS after writing ones");
    reg_write(13'h010, 32'hFFFF_FFFF);
    reg_write(13'h0FFC, 32'h1234_5678);
    reg_expect(13'h010, 32'h0, 32'hFFFF_FFFF, "unmapped 0x010");
    reg_expect(13'h0FFC, 32'h0, 32'hFFFF_FFFF, "unmapped 0xFFC");
    reg_expect(13'h0800, 32'h0, 32'hFFFF_FFFF, "unmapped 0x800");
    reg_expect(ADDR_GRID, 32'h0, 32'hFFFF_FFFF, "grid window read");
    reg_expect(ADDR_GRID + 13'hFFC, 32'h0, 32'hFFFF_FFFF, "grid window read");
    reg_expect(ADDR_CONFIG, CONFIG_RESET, 32'hFFFF_FFFF, "CONFIG after unmapped writes");
    reg_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after unmapped writes");

    // Sizes other than 32 bits
    reg_write(ADDR_CONFIG, 32'h0001_0FFF, AHB_ERROR, 3'd1);
    reg_write(ADDR_CONFIG, 32'h0001_0FFF, AHB_ERROR, 3'd0);
    reg_write(ADDR_CTRL, 32'h1, AHB_ERROR, 3'd3);
    reg_read(ADDR_ID, data, AHB_ERROR, 3'd0);
    reg_read(ADDR_CONFIG, data, AHB_ERROR, 3'd1);
    reg_expect(ADDR_CONFIG, CONFIG_RESET, 32'hFFFF_FFFF, "CONFIG after refused sizes");
    reg_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after refused sizes");
    reg_expect(ADDR_STATUS, 32'h1, 32'h3, "STATUS after refused sizes");
    reg_write(ADDR_GRID, 32'h0, AHB_ERROR, 3'd1);
    reg_write(ADDR_GRID + 13'hC, 32'h0, AHB_ERROR, 3'd0);
    reg_write(ADDR_STATUS, 32'h0000_000C);
  endtask

  // SET-UP
  task automatic bring_up(input real reset_ns);
    logic [31:0] data;
    #(reset_ns);
    random_phase();
    fabric_reset_end();
    core_reset_end();

    // Only minreset makes its first access in the first cycle after the resets end
    if (test_name != "minreset") repeat (4) @(posedge hclk);
    first_access_wait();
    reg_read(ADDR_ID, data);
    if (data !== ID_VALUE) fail($sformatf("ID 0x%08h read after the first reset", data));
    ahb_check_on = 1;
    wait_core_ready();
    register_checks();
    load_grid();
    write_configuration();
  endtask

  // POWER WORKLOADS
  task automatic power_window(input bit with_occasions);
    occasion_run run;
    longint start;
    @(posedge clk);
    start = cycle;
    window_start_ns = $realtime;
    for (int k = 0; k < occasions && with_occasions; k++) begin
      if (k >= WINDOW_OCCASIONS) begin
        note($sformatf("occasion %0d left out of the %0d-occasion window", k, WINDOW_OCCASIONS));
        break;
      end
      while (cycle < start + longint'(k) * OCCASION_PERIOD) @(posedge clk);
      run = make_run(k);
      run_occasion(run, 0);
      check_prb_cycles(run);
    end
    while (cycle < start + longint'(WINDOW_OCCASIONS) * OCCASION_PERIOD) @(posedge clk);
    window_end_ns = $realtime;
    if (with_occasions && occasions < WINDOW_OCCASIONS)
      fail($sformatf("power workload case holds %0d occasions, the window needs %0d", occasions, WINDOW_OCCASIONS));
  endtask

  // TEST: STALLS
  // Each occasion's first beat is offered as soon as the previous one's last
  // beat is taken, so it waits on the unread report.
  task automatic test_stalls();
    occasion_run runs [$];
    occasion_run run;
    for (int k = 0; k < occasions; k++) begin
      if (!is_normal(k)) continue;
      run = make_run(k);
      run.stall = 1;
      run.stall_left = (runs.size() == 0) ? 200 + $urandom_range(0, 63) : $urandom_range(0, 40);
      runs.push_back(run);
    end
    if (runs.size() < 2) fail("stalls needs two occasions");
    foreach (runs[i]) begin
      pending.push_back(runs[i]);
      drive_beats(runs[i]);
    end
    foreach (runs[i]) begin
      wait_report(runs[i]);
      check_latency(runs[i]);
      if (i > 0 && runs[i].first_beat_cycle <= runs[i - 1].done_cycle)
        fail($sformatf("occasion %0d started at cycle %0d before report %0d was taken at %0d", runs[i].index,
                       runs[i].first_beat_cycle, runs[i - 1].index, runs[i - 1].done_cycle));
    end
    status_after(runs[runs.size() - 1], 1'b0);
  endtask

  // TEST: GAPS
  // CONFIG and CTRL change during each occasion and are put back before its end.
  task automatic test_gaps();
    occasion_run run;
    logic [31:0] other;
    other = case_config ^ 32'h01F0_07C3;
    for (int k = 0; k < occasions; k++) begin
      if (!is_normal(k)) continue;
      run = make_run(k);
      run.gaps = 1;
      pending.push_back(run);
      fork
        drive_beats(run);
        begin
          wait_transferred(run, run.beats / 3);
          reg_write(ADDR_CONFIG, other);
          reg_write(ADDR_CTRL, 32'h0);
          busy_probe(run);
          wait_transferred(run, 2 * run.beats / 3);
          reg_write(ADDR_CONFIG, case_config);
          reg_write(ADDR_CTRL, 32'h1);
        end
      join
      wait_report(run);
      check_latency(run);
      status_after(run, 1'b0);
      wait_copy();
    end
  endtask

  // est_ready is judged for a dependence on est_valid within one cycle.
  task automatic ready_independence_probe(input int samples);
    logic ready_before;
    logic ready_after;
    for (int i = 0; i < samples; i++) begin
      repeat ($urandom_range(20, 400)) @(negedge clk);
      ready_before = est_ready;
      est_valid = ~est_valid;
      #(clk_period / 8.0);
      ready_after = est_ready;
      est_valid = ~est_valid;
      #(clk_period / 8.0);
      if (ready_after !== ready_before) fail("est_ready follows est_valid within the cycle");
    end
  endtask

  // TEST: ENABLE OFF
  // With CTRL.ENABLE 0 every beat is taken and dropped, with no report.
  task automatic test_enable_off(int k);
    occasion_run run;
    logic [31:0] data;
    reg_write(ADDR_CTRL, 32'h0);
    wait_copy();
    run = make_run(k);
    run.expect_report = 0;
    fork
      drive_beats(run);
      begin
        wait_transferred(run, run.beats / 2);
        read_status(data);
        if (data[BUSY] !== 1'b0) fail("STATUS.BUSY 1 with CTRL.ENABLE 0");
      end
    join
    repeat ((latency_reference > 0 ? latency_reference : 3000) + 500) @(posedge clk);
    reg_write(ADDR_CTRL, 32'h1);
    wait_copy();
    run = make_run(k);
    run_occasion(run, 1);
  endtask

  // TEST: GRID WRITES BY PHASE
  int grid_cursor = 0;

  function automatic int next_grid_word();
    int word;
    word = grid_cursor;
    grid_cursor = (grid_cursor + 1) % grid_words;
    return word;
  endfunction

  task automatic gridwrite_occasion(int k);
    occasion_run run;
    int status;
    int word;
    int refused;
    int accepted;
    longint release_cycle;

    // Before the first beat
    word = next_grid_word();
    grid_write(word, grid_word(word), status);
    if (status != AHB_OKAY) fail($sformatf("grid write before occasion %0d: %s", k, status_name(status)));

    run = make_run(k);
    run.stall = 1;
    run.stall_left = 200 + $urandom_range(0, 63);
    pending.push_back(run);
    refused = 0;
    accepted = 0;
    fork
      drive_beats(run);
      begin
        while (run.first_beat_cycle < 0) @(posedge hclk);

        // Intake: every write is refused, and inverted data would show if taken
        while (run.last_beat_cycle < 0) begin
          word = next_grid_word();
          grid_write(word, ~grid_word(word), status);
          if (status != AHB_ERROR)
            fail($sformatf("grid write during intake of occasion %0d: %s", k, status_name(status)));
          refused++;
        end

        // After the last beat: refused until the beams are copied out
        status = AHB_ERROR;
        while (status == AHB_ERROR) begin
          bit after_valid;
          word = next_grid_word();
          after_valid = run.valid_cycle >= 0;
          grid_write(word, ~grid_word(word), status);
          if (status == AHB_ERROR) begin
            refused++;
            if (after_valid) fail($sformatf("grid write refused after occasion %0d's report was in the buffer", k));
          end
          if (refused > 100000) begin
            fail("grid writes refused without end");
            break;
          end
        end
        release_cycle = cycle;
        grid_write(word, grid_word(word), status);
        if (status != AHB_OKAY) fail($sformatf("grid word %0d restore: %s", word, status_name(status)));
        $display("occasion %0d: %0d grid writes refused, table free %0d cycles after the last beat", k, refused,
                 release_cycle - run.last_beat_cycle);

        // Until the report is read: every write is taken
        while (!run.done) begin
          word = next_grid_word();
          grid_write(word, grid_word(word), status);
          if (status != AHB_OKAY)
            fail($sformatf("grid write after occasion %0d released the table: %s", k, status_name(status)));
          accepted++;
        end
      end
    join
    wait_report(run);
    check_latency(run);
    $display("occasion %0d: %0d grid writes taken before the report was read", k, accepted);
    status_after(run, 1'b1);
  endtask

  // A slice-3 write and a first beat swept across one core cycle of each other.
  task automatic gridwrite_meet(int k, int points);
    occasion_run run;
    int status;
    int word;
    int okay_count;
    int error_count;
    longint address_count;
    logic [31:0] data;
    okay_count = 0;
    error_count = 0;
    for (int d = 0; d < points; d++) begin
      word = next_grid_word();
      grid_slices(word, grid_word(word));
      run = make_run(k);
      pending.push_back(run);
      address_count = ahb_address_count;
      fork
        grid_commit(word, grid_word(word), status);
        begin
          while (ahb_address_count == address_count) @(posedge clk);
          repeat (d) @(posedge clk);
          drive_beats(run);
        end
      join
      wait_report(run);
      check_latency(run);
      if (status == AHB_OKAY) okay_count++;
      else error_count++;
      if (okay_count >= 2) points = d + 1;
      read_status(data);
      if (data[GRID_ERR] !== (status == AHB_ERROR))
        fail($sformatf("STATUS.GRID_ERR %b after a %s grid write", data[GRID_ERR], status_name(status)));
      if (data[GRID_ERR] === 1'b1) clear_status_errors();
    end
    $display("write and first beat swept over %0d core cycles: %0d ERROR, then %0d OKAY", points, error_count, okay_count);
    if (okay_count == 0 || error_count == 0)
      note("the sweep of a grid write against a first beat saw one outcome only");
  endtask

  function automatic int binomial(int n, int k);
    int value;
    if (k < 0 || n < k) return 0;
    value = 1;
    for (int i = 0; i < k; i++) value = value * (n - i) / (i + 1);
    return value;
  endfunction

  // Grid word of the first beam that occasion k's report chooses (its coefficients 0 to 3),
  // found from q1, q2 and i_1_2 of report beat 0; -1 when i_1_2 names no beam set.
  function automatic int chosen_beam_word(int k);
    logic [63:0] beat;
    int n1_size;
    int n2_size;
    int o1;
    int o2;
    int group_size;
    int beams;
    int sum;
    int rank_index;
    int first;
    int n;
    int m1;
    int m2;
    beat = case_mem[occ_header[k] + 1 + occ_beats[k]][63:0];
    case (case_config[1:0])
      2'd0: begin n1_size = 4; n2_size = 2; o1 = 4; o2 = 4; end
      2'd1: begin n1_size = 8; n2_size = 1; o1 = 4; o2 = 1; end
      2'd2: begin n1_size = 2; n2_size = 2; o1 = 4; o2 = 4; end
      default: begin n1_size = 4; n2_size = 1; o1 = 4; o2 = 1; end
    endcase
    group_size = n1_size * n2_size;
    beams = int'(case_config[4:2]);
    n = -1;
    for (int mask = 0; mask < (1 << group_size) && n < 0; mask++) begin
      if ($countones(mask) != beams) continue;
      sum = 0;
      rank_index = 0;
      first = -1;
      for (int s = 0; s < group_size; s++) begin
        if (mask[s]) begin
          if (first < 0) first = s;
          sum += binomial(group_size - 1 - s, beams - rank_index);
          rank_index++;
        end
      end
      if (sum == int'(beat[10:4])) n = first;
    end
    if (n < 0) return -1;
    m1 = o1 * (n % n1_size) + int'(beat[1:0]);
    m2 = o2 * (n / n1_size) + int'(beat[3:2]);
    return 2 * (m1 * n2_size * o2 + m2);
  endfunction

  // One occasion with a slice-3 write of zeros launched a set number of fabric cycles after a
  // reference edge of hclk, and the first beat a set number of core cycles after it. A negative
  // fabric delay leaves the write out. A write that is taken is undone before the next occasion.
  task automatic release_point(input int k, input int word, input int fabric_delay, input int core_delay,
                               output int status, output longint report_hclk);
    occasion_run run;
    logic [31:0] data;
    longint start_cycle;
    int restore;
    status = AHB_OKAY;
    if (fabric_delay >= 0) grid_slices(word, '0);
    wait_copy();
    run = make_run(k);
    pending.push_back(run);
    @(posedge hclk);
    start_cycle = cycle;
    fork
      begin
        repeat (core_delay) @(posedge clk);
        drive_beats(run);
      end
      if (fabric_delay >= 0) begin
        repeat (fabric_delay) @(posedge hclk);
        grid_commit(word, '0, status);
      end
    join
    wait_report(run);
    check_latency(run);
    report_hclk = longint'($floor(real'(run.valid_cycle - start_cycle) * clk_period / HCLK_PERIOD));
    if (fabric_delay < 0) return;
    if (status == AHB_OKAY) begin
      grid_write(word, grid_word(word), restore);
      if (restore != AHB_OKAY) fail($sformatf("grid word %0d restore after the release sweep: %s", word, status_name(restore)));
    end
    read_status(data);
    if (data[GRID_ERR] !== (status == AHB_ERROR))
      fail($sformatf("STATUS.GRID_ERR %b after a %s grid write", data[GRID_ERR], status_name(status)));
    if (data[GRID_ERR] === 1'b1) clear_status_errors();
  endtask

  // A slice-3 write is swept to the last core cycle in which the table is in use. The fabric
  // delay that first gets OKAY is searched with the first beat fixed; then the first beat moves
  // later one core cycle at a time, so the write is decided one cycle earlier each time, and
  // the first ERROR is a write decided in that last cycle. The write zeroes a beam that the
  // report chooses, so every following report shows whether a refused write reached the table.
  task automatic gridwrite_release(int k);
    int word;
    int status;
    int low;
    int high;
    int middle;
    int core_delay;
    int core_limit;
    longint report_hclk;
    word = chosen_beam_word(k);
    if (word < 0 || word >= grid_words) begin
      fail($sformatf("occasion %0d report names no beam of the %0d-word table", k, grid_words));
      return;
    end
    release_point(k, word, -1, 0, status, report_hclk);
    low = 0;
    high = int'(report_hclk);
    while (high - low > 1) begin
      middle = (low + high) / 2;
      release_point(k, word, middle, 0, status, report_hclk);
      if (status == AHB_OKAY) high = middle;
      else low = middle;
    end
    core_limit = int'($ceil(HCLK_PERIOD / clk_period)) + 1;
    status = AHB_OKAY;
    for (core_delay = 1; core_delay <= core_limit && status == AHB_OKAY; core_delay++)
      release_point(k, word, high, core_delay, status, report_hclk);
    if (status != AHB_ERROR)
      fail($sformatf("no grid write refused at the table's release with fabric delay %0d", high));
    else
      $display("grid write refused at the table's release: fabric delay %0d, first beat delayed %0d core cycles",
               high, core_delay - 1);

    // The table after the last refused write
    run_occasion(make_run(k), 0);
  endtask

  task automatic test_gridwrite();
    int first;
    int cross_cycles;
    first = -1;
    for (int k = 0; k < occasions; k++) begin
      if (!is_normal(k)) continue;
      if (first < 0) first = k;
      gridwrite_occasion(k);
      wait_copy();
    end
    if (first < 0) begin
      fail("gridwrite needs an occasion");
      return;
    end
    measure_grid_crossing(cross_cycles);
    gridwrite_meet(first, cross_cycles + 4);
    gridwrite_release(first);
  endtask

  // Core cycles that a slice-3 write spends on the bus.
  function automatic int hclk_to_clk(int hclk_cycles);
    return int'($ceil(real'(hclk_cycles) * HCLK_PERIOD / clk_period));
  endfunction

  task automatic measure_grid_crossing(output int clk_cycles);
    int status;
    grid_write(0, grid_word(0), status);
    if (status != AHB_OKAY) fail($sformatf("grid write with the table free: %s", status_name(status)));
    clk_cycles = hclk_to_clk(int'(ahb_done_hcycle - ahb_address_hcycle));
    $display("slice-3 grid write: %0d fabric cycles, %0d core cycles", ahb_done_hcycle - ahb_address_hcycle, clk_cycles);
  endtask

  // TEST: RESETS
  task automatic core_reset_mid_intake(int k);
    occasion_run run;
    logic [31:0] data;
    int status;
    int word;
    run = make_run(k);
    run.expect_report = 0;
    word = next_grid_word();
    fork
      drive_beats(run);
      begin
        wait_transferred(run, run.beats / 2 > 0 ? run.beats / 2 : 1);
        random_phase();
        core_reset_start();

        // While the core is in reset
        repeat (6) @(posedge hclk);
        read_status(data);
        if (data[CORE_READY] !== 1'b0) fail("STATUS.CORE_READY 1 while the core is in reset");
        reg_expect(ADDR_CONFIG, case_config, 32'hFFFF_FFFF, "CONFIG kept during a core reset");
        grid_write(word, grid_word(word), status);
        if (status != AHB_ERROR) fail($sformatf("grid write during a core reset: %s", status_name(status)));
        read_status(data);
        if (data[GRID_ERR] !== 1'b1) fail("STATUS.GRID_ERR 0 after a grid write refused in reset");
        clear_status_errors();
        grid_slices(word, grid_word(word));
        random_phase();
        core_reset_end();

        // The first cycle after the reset ends
        fork
          begin
            first_access_wait();
            reg_expect(ADDR_CONFIG, case_config, 32'hFFFF_FFFF, "CONFIG in the first cycle after a core reset");
            grid_commit(word, grid_word(word), status);
            $display("grid write right after a core reset: %s", status_name(status));
            if (status == AHB_ERROR) begin
              read_status(data);
              if (data[GRID_ERR] !== 1'b1) fail("STATUS.GRID_ERR 0 after a refused grid write");
              clear_status_errors();
            end
          end
          begin
            @(posedge clk);
            @(posedge clk);
            if (est_valid !== 1'b1) fail("no beat offered in the first cycle after the core reset");
          end
        join
        wait_core_ready();
      end
    join
    $display("occasion %0d: core reset after %0d of %0d beats, the rest taken and dropped", k, run.beats / 2, run.beats);
  endtask

  task automatic fabric_reset_mid_traffic(int k);
    occasion_run run;
    bit stop_traffic;
    logic [31:0] data;
    int status;
    run = make_run(k);
    pending.push_back(run);
    stop_traffic = 0;
    fork
      drive_beats(run);
      begin
        int word;
        int slice;
        while (!stop_traffic) begin
          case ($urandom_range(0, 3))
            0: reg_read(ADDR_STATUS, data);
            1: begin
              reg_read(ADDR_ID, data);
              if (!stop_traffic && data !== ID_VALUE) fail($sformatf("ID 0x%08h", data));
            end
            default: begin
              word = next_grid_word();
              slice = $urandom_range(0, 2);
              reg_write(ADDR_GRID + 13'(word * 16 + slice * 4), 32'(grid_word(word) >> (32 * slice)));
            end
          endcase
        end
      end
      begin
        wait_transferred(run, run.beats / 2);
        random_phase();
        stop_traffic = 1;
        fabric_reset_start();
        #(reset_min_ns);
        fabric_reset_end();
        fork
          begin
            first_access_wait();
            reg_expect(ADDR_CONFIG, CONFIG_RESET, 32'hFFFF_FFFF, "CONFIG in the first cycle after a fabric reset");
            reg_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after a fabric reset");
            reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a fabric reset");
            reg_expect(ADDR_STATUS, 32'h0, 32'h0000_000C, "STATUS error bits after a fabric reset");
            wait_core_ready();
            reg_write(ADDR_CONFIG, case_config);
            reg_write(ADDR_CTRL, 32'h1);
          end
          begin
            @(posedge clk);
            @(posedge clk);
            if (est_valid !== 1'b1) fail("no beat offered in the first cycle after the fabric reset");
          end
        join
      end
    join
    wait_report(run);
    check_latency(run);
    status_after(run, 1'b0);
    wait_copy();
    grid_write(0, grid_word(0), status);
    if (status != AHB_OKAY) fail($sformatf("grid write after a fabric reset: %s", status_name(status)));
  endtask

  // The core asks for a copy after the report, which waits for the fabric side.
  task automatic fabric_reset_across_report(int k);
    occasion_run run;
    longint end_cycle;
    run = make_run(k);
    run.stall = 1;
    run.stall_left = 200 + $urandom_range(0, 63);
    pending.push_back(run);
    drive_beats(run);
    random_phase();
    fabric_reset_start();
    wait_report(run);
    check_latency(run);
    end_cycle = cycle + 200;
    while (cycle < end_cycle) begin
      @(posedge clk);
      if (est_ready !== 1'b0) begin
        fail("est_ready high after a report while the fabric side is in reset");
        break;
      end
    end
    random_phase();
    fabric_reset_end();
    first_access_wait();
    reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID in the first cycle after a fabric reset");
    reg_expect(ADDR_CONFIG, CONFIG_RESET, 32'hFFFF_FFFF, "CONFIG after a fabric reset");
    wait_core_ready();
    write_configuration();
    status_after(run, 1'b0);
    $display("occasion %0d: fabric reset across the report, no copy taken until it ended", k);
  endtask

  task automatic core_reset_in_report(int k);
    occasion_run run;
    occasion_run next;
    run = make_run(k);
    run.take_limit = 2;
    pending.push_back(run);
    drive_beats(run);
    while (run.taken < 2 && run.last_beat_cycle >= 0 && cycle - run.last_beat_cycle < 200000) @(posedge clk);
    repeat (4) @(posedge clk);
    if (rpt_valid !== 1'b1) fail("report not waiting before the core reset");
    random_phase();
    core_reset_start();
    #(reset_min_ns);
    next = make_run(k);
    core_reset_end();
    pending.push_back(next);
    fork
      begin
        first_access_wait();
        reg_expect(ADDR_CONFIG, case_config, 32'hFFFF_FFFF, "CONFIG in the first cycle after a core reset");
      end
      drive_beats(next);
    join
    wait_report(next);
    check_latency(next);
    status_after(next, 1'b0);
    $display("occasion %0d: core reset with 2 report beats taken, the next report complete", k);
  endtask

  task automatic test_resets();
    int normal [$];
    int interrupted [$];
    for (int k = 0; k < occasions; k++) begin
      if (occ_flags[k][0]) interrupted.push_back(k);
      else if (occ_reports[k] > 0) normal.push_back(k);
    end
    if (normal.size() == 0) begin
      fail("resets needs an occasion with a report");
      return;
    end
    if (case_config[24:16] == 9'd0) note("resets case has first_prb 0");
    if (interrupted.size() == 0) interrupted.push_back(normal[0]);
    foreach (interrupted[i]) core_reset_mid_intake(interrupted[i]);
    repeat (occ_latency[normal[0]] > 2500 ? occ_latency[normal[0]] + 500 : 3000) @(posedge clk);
    fabric_reset_mid_traffic(normal[0]);
    fabric_reset_across_report(normal[0]);
    core_reset_in_report(normal[0]);
    foreach (normal[i]) run_occasion(make_run(normal[i]), 1);
  endtask

  // TEST: MINIMUM RESETS ACROSS CROSSINGS
  task automatic reset_pulse(input int mode);
    if ((mode & RESET_CORE) != 0) core_reset_start();
    if ((mode & RESET_FABRIC) != 0) fabric_reset_start();
    #(reset_min_ns);
    if ((mode & RESET_CORE) != 0) core_reset_end();
    if ((mode & RESET_FABRIC) != 0) fabric_reset_end();
    fork
      begin
        first_access_wait();
        if (ahb_busy) note("AHB transfer still open when a core reset ended");
        else if ((mode & RESET_FABRIC) != 0)
          reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID in the first cycle after a fabric reset");
        else
          reg_expect(ADDR_CONFIG, case_config, 32'hFFFF_FFFF, "CONFIG in the first cycle after a core reset");
      end
      drive_filler_beat("after a reset");
    join
  endtask

  task automatic reset_recover(input int mode);
    logic [31:0] data;
    int status;
    wait_core_ready();
    if ((mode & RESET_FABRIC) != 0) begin
      reg_expect(ADDR_CONFIG, CONFIG_RESET, 32'hFFFF_FFFF, "CONFIG after a fabric reset");
      reg_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after a fabric reset");
      reg_write(ADDR_CONFIG, case_config);
      reg_write(ADDR_CTRL, 32'h1);
    end else begin
      reg_expect(ADDR_CONFIG, case_config, 32'hFFFF_FFFF, "CONFIG after a core reset");
    end
    read_status(data);
    if (data[3:2] != 2'b00) reg_write(ADDR_STATUS, 32'h0000_000C);
    grid_write(0, grid_word(0), status);
    if (status != AHB_OKAY) fail($sformatf("grid write after a reset: %s", status_name(status)));
    drive_filler_beat("after recovery");
  endtask

  task automatic reset_in_grid_crossing(input int mode, input int delay);
    int status;
    int word;
    longint address_count;
    word = next_grid_word();
    grid_slices(word, grid_word(word));
    address_count = ahb_address_count;
    fork
      begin
        grid_commit(word, grid_word(word), status);
        if ((mode & RESET_FABRIC) == 0 && status == AHB_ABORTED) fail("grid write lost in a core reset");
      end
      begin
        while (ahb_address_count == address_count) @(posedge clk);
        repeat (delay) @(posedge clk);
        random_phase();
        reset_pulse(mode);
      end
    join
    reset_recover(mode);
  endtask

  task automatic reset_in_copy_crossing(input int mode, input int delay);
    reg_write(ADDR_CONFIG, case_config);
    repeat (delay) @(posedge clk);
    random_phase();
    reset_pulse(mode);
    reset_recover(mode);
  endtask

  task automatic test_minreset();
    int cross_cycles;
    int modes [3];
    modes = '{RESET_CORE, RESET_FABRIC, RESET_BOTH};
    measure_grid_crossing(cross_cycles);
    $display("minimum resets swept over %0d core cycles of each crossing", cross_cycles + 4);
    foreach (modes[m])
      for (int d = 0; d < cross_cycles + 4; d++) reset_in_grid_crossing(modes[m], d);
    foreach (modes[m])
      for (int d = 0; d < cross_cycles + 4; d++) reset_in_copy_crossing(modes[m], d);
    write_configuration();
    run_all_normal(1);
  endtask

  // FINISH
  task automatic finish_run();
    if (latency_max >= 0) begin
      $display("FIGURE latency_cycles %0d", latency_max);
      if (latency_unchecked > 0)
        $display("NOTE latency check not made for %0d occasions: the case file gives no expected latency",
                 latency_unchecked);
    end
    if (prb_cycles_max >= 0) $display("FIGURE prb_cycles %0d", prb_cycles_max);
    if (window_start_ns >= 0.0 && window_end_ns >= 0.0) begin
      $display("FIGURE window_start_ns %0d", longint'(window_start_ns));
      $display("FIGURE window_end_ns %0d", longint'(window_end_ns));
    end
    $display("FIGURE lanes %0d", LANES);
    if (commits_timed > 0)
      $display("NOTE %0d grid commits timed exactly, taking %0d to %0d hclk cycles", commits_timed, commit_waits_min,
               commit_waits_max);
    if (commits_untimed > 0)
      $display("NOTE %0d grid commits not timed: a reset changed within %0.0f ns, or clk and hclk edges coincided",
               commits_untimed, RESET_QUIET_NS);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // WATCHDOG
  // The budget follows the case: set-up, then each occasion's intake and
  // report, with occasions replayed by the run counted again.
  function automatic longint watchdog_budget();
    longint occasion_cycles;
    longint replays;
    occasion_cycles = 0;
    for (int k = 0; k < occasions; k++)
      occasion_cycles += longint'(occ_beats[k] / case_ports) * 200
                         + (occ_latency[k] > 0 ? longint'(occ_latency[k]) + 5000 : 90000);
    if (occasions > 0) occasion_cycles /= longint'(occasions);
    replays = longint'(occasions);
    case (test_name)
      "full", "partial", "idle": return 100000 + longint'(WINDOW_OCCASIONS) * OCCASION_PERIOD;
      "gridwrite": replays += 44;
      "resets": replays += 4;
      "l2_8x1", "minreset": replays += 2;
      default: ;
    endcase
    return 100000 + replays * occasion_cycles;
  endfunction

  initial begin : watchdog
    longint limit;
    #1;
    limit = watchdog_cycles;
    while (cycle < limit) @(posedge clk);
    fail($sformatf("watchdog: run still going after %0d clk cycles", limit));
    finish_run();
  end

  // MAIN
  initial begin : main
    real reset_ns;
    rst_n = 1'b0;
    hresetn = 1'b0;
    fabric_reset_active = 1;
    est_valid = 1'b0;
    est_data = '0;
    est_port = '0;
    est_prb = '0;
    est_last = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("first_access_delay=%d", first_access_delay));
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.176;
    void'($urandom(seed));
    clk_skew = clk_period / 5.0;
    reset_min_ns = RESET_MIN_CYCLES * ((clk_period > HCLK_PERIOD) ? clk_period : HCLK_PERIOD);
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period);

    load_case();
    watchdog_cycles = watchdog_budget();
    void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
    bus_noise = !(test_name inside {"full", "partial", "idle"});
    est_quiet = (test_name != "gaps");
    reset_ns = (test_name == "minreset") ? reset_min_ns : 50.0;
    bring_up(reset_ns);

    case (test_name)
      "full", "partial": power_window(1);
      "idle": power_window(0);
      "l2_8x1": begin
        run_all_normal(1);
        test_enable_off(0);
      end
      "l3_8x1", "extremes", "layerswap": run_all_normal(1);
      "stalls": test_stalls();
      "gaps": begin
        fork
          test_gaps();
          ready_independence_probe(32);
        join
      end
      "gridwrite": test_gridwrite();
      "resets": test_resets();
      "minreset": test_minreset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (test_name == "full" && prb_cycles_max * LANES > longint'(PRB_LANE_LIMIT))
      fail($sformatf("%0d cycles per PRB over %0d lanes exceeds %0d", prb_cycles_max, LANES, PRB_LANE_LIMIT));
    if (test_name == "full" && prb_cycles_max < 0) fail("no PRB rate measured");
    repeat (20) @(posedge clk);
    finish_run();
  end

endmodule
