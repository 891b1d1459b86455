// Port timing of the Ouidah-CSI block that the interface description states.
module ports_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // CONSTANTS
`ifdef BENCH_LANES
  localparam int LANES = `BENCH_LANES;
`else
  localparam int LANES = 3;
`endif
  localparam real HCLK_PERIOD = 2.5;
  localparam longint HCLK_PS = 2500;
  localparam real CLK_SKEW = 0.2;          // ns after a clk edge at which inputs change
  localparam real HCLK_SKEW = 0.5;         // the same for the bus master
  localparam real NOISE_SKEW = 0.3;        // bus traffic to other slaves, overridden by the master
  localparam logic [12:0] ADDR_ID = 13'h000;
  localparam logic [12:0] ADDR_CTRL = 13'h004;
  localparam logic [12:0] ADDR_CONFIG = 13'h008;
  localparam logic [12:0] ADDR_STATUS = 13'h00C;
  localparam logic [12:0] ADDR_UNMAPPED = 13'h010;
  localparam logic [12:0] ADDR_GRID = 13'h1000;
  localparam int GRID_ERR = 2;
  localparam int FRAME_ERR = 3;
  localparam int AHB_OKAY = 0;
  localparam int AHB_ERROR = 1;
  localparam int SPARE_WORD = 200;         // grid word that no layout reads
  localparam int TABLE_FREE_AFTER_BEAM = 24; // first cycle without the grid table, after the end of T_beam
  localparam int MAX_ERRORS = 20;

  // PORTS
  logic clk;
  logic rst_n;
  logic hclk;
  logic hresetn;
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
  wire ahb_hready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire [15:0] scan_out;

  // The bus ready is the slave's own in its data phases and another slave's otherwise.
  logic own_data_phase = 1'b0;
  logic other_ready = 1'b1;

  assign ahb_hready = own_data_phase ? ahb_hreadyout : other_ready;

  ouidah_csi #(.LANES(LANES)) dut (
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
    .scan_en      (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  // RUN SETTINGS
  string test_name = "intake";
  real clk_period = 1.176;
  longint clk_ps = 1176;

  // FAILURES
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %s (test %s, %0.3f ns)", message, test_name, $realtime);
    if (errors >= MAX_ERRORS) finish_run();
  endtask

  // CLOCKS
  // hclk rises at absolute times, so that a test can move its phase by a set amount
  // while the bus is idle.
  longint hclk_next_rise_ps = 1981;
  longint hclk_shift_ps = 0;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.176;
    clk_ps = longint'(clk_period * 1000.0);
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    forever begin
      #(real'(hclk_next_rise_ps - now_ps()) / 1000.0);
      hclk = 1'b1;
      #(HCLK_PERIOD / 2.0);
      hclk = 1'b0;
      hclk_next_rise_ps += HCLK_PS + hclk_shift_ps;
      hclk_shift_ps = 0;
    end
  end

  // The simulator drops the fraction of $realtime inside a cast, so it goes through a real.
  function automatic longint now_ps();
    real ns;
    ns = $realtime;
    return longint'(ns * 1000.0);
  endfunction

  // Edge n of clk is the one after which the cycle count reads n; cycle n runs from edge n
  // to edge n + 1.
  longint cycle = 0;
  longint hclk_rise_ps [$];

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge hclk) begin
    hclk_rise_ps.push_back(now_ps());
    if (hclk_rise_ps.size() > 512) void'(hclk_rise_ps.pop_front());
  end

  function automatic longint clk_edge_ps(longint n);
    return clk_ps / 2 + (n - 1) * clk_ps;
  endfunction

  // number of the first clk edge strictly after t
  function automatic longint clk_edge_after(longint t);
    return (t - clk_ps / 2) / clk_ps + 2;
  endfunction

  // time of the k-th hclk rise strictly after t (k from 1), -1 if not yet seen
  function automatic longint hclk_rise_after(longint t, int k);
    int count;
    count = 0;
    foreach (hclk_rise_ps[i]) begin
      if (hclk_rise_ps[i] > t) begin
        count++;
        if (count == k) return hclk_rise_ps[i];
      end
    end
    return -1;
  endfunction

  // number of hclk rises in (t, end_ps]; -1 when a rise lies within 1 ps of t
  function automatic int hclk_rises_between(longint t, longint end_ps);
    int count;
    count = 0;
    foreach (hclk_rise_ps[i]) begin
      if (hclk_rise_ps[i] >= t - 1 && hclk_rise_ps[i] <= t + 1) return -1;
      if (hclk_rise_ps[i] > t && hclk_rise_ps[i] <= end_ps) count++;
    end
    return count;
  endfunction

  task automatic shift_hclk(input longint shift_ps);
    @(posedge hclk);
    hclk_shift_ps = shift_ps;
    @(posedge hclk);
  endtask

  // AHB MASTER
  bit master_on = 0;
  bit noise_on = 0;
  longint address_ps;                      // edge that sampled the last address phase
  longint done_ps;                         // edge that ended the last data phase

  // Waits for the edge that ends this bus cycle with hready high and returns just after it.
  task automatic bus_wait(output int cycles, output logic resp, output logic [31:0] rdata);
    logic ready;
    cycles = 0;
    do begin
      @(negedge hclk);
      ready = ahb_hready;
      resp = ahb_hresp;
      rdata = ahb_hrdata;
      @(posedge hclk);
      cycles++;
    end while (ready !== 1'b1);
  endtask

  // One transfer whose address phase is driven just after the next hclk edge, or after the
  // current one when at_edge is set.
  task automatic ahb_access(input bit write, input logic [12:0] addr, input logic [31:0] wdata, input logic [2:0] size,
                            output logic [31:0] rdata, output int status, input bit at_edge = 0);
    int cycles;
    logic resp;
    logic [31:0] unused;
    master_on = 1;
    if (!at_edge) @(posedge hclk);
    #(HCLK_SKEW);
    ahb_hsel = 1'b1;
    ahb_haddr = addr;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = size;
    bus_wait(cycles, resp, unused);
    address_ps = now_ps();
    own_data_phase = 1'b1;
    #(HCLK_SKEW);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? wdata : 32'h0;
    bus_wait(cycles, resp, rdata);
    done_ps = now_ps();
    own_data_phase = 1'b0;
    status = (resp === 1'b1) ? AHB_ERROR : AHB_OKAY;
    master_on = 0;
  endtask

  task automatic reg_write(input logic [12:0] addr, input logic [31:0] data, input int expect_status = AHB_OKAY);
    logic [31:0] unused;
    int status;
    ahb_access(1'b1, addr, data, 3'd2, unused, status);
    if (status != expect_status) fail($sformatf("write of 0x%08h to 0x%04h ended with status %0d", data, addr, status));
  endtask

  task automatic reg_read(input logic [12:0] addr, output logic [31:0] data);
    int status;
    ahb_access(1'b0, addr, 32'h0, 3'd2, data, status);
    if (status != AHB_OKAY) fail($sformatf("read of 0x%04h ended with ERROR", addr));
  endtask

  task automatic grid_slices(input int word);
    for (int s = 0; s < 3; s++) reg_write(ADDR_GRID + 13'(word * 16 + s * 4), $urandom);
  endtask

  // Traffic of other slaves and idle cycles between the master's transfers
  initial begin : bus_noise
    int kind;
    int stall;
    forever begin
      @(posedge hclk);
      #(NOISE_SKEW);
      if (!noise_on || master_on) begin
        other_ready = 1'b1;
        continue;
      end
      kind = $urandom_range(0, 3);
      ahb_haddr = 13'($urandom);
      ahb_hwrite = 1'($urandom);
      case (kind)
        0: begin
          ahb_hsel = 1'b0;
          ahb_htrans = 2'b10;
        end
        1: begin
          ahb_hsel = 1'b1;
          ahb_htrans = 2'b00;
        end
        2: begin
          ahb_hsel = 1'b1;
          ahb_htrans = 2'b01;
        end
        default: begin
          ahb_hsel = 1'b0;
          ahb_htrans = 2'b11;
        end
      endcase
      if (kind == 0 || kind == 3) begin
        // the other slave inserts wait states in its data phase
        @(posedge hclk);
        #(NOISE_SKEW);
        if (!master_on) begin
          ahb_hsel = 1'b0;
          ahb_htrans = 2'b00;
        end
        stall = $urandom_range(0, 2);
        repeat (stall) begin
          other_ready = 1'b0;
          @(posedge hclk);
          #(NOISE_SKEW);
        end
        other_ready = 1'b1;
      end
    end
  end

  // SLAVE OUTPUTS WITHOUT A TRANSFER
  // A data phase follows the address phase sampled with the bus ready high. One that
  // carries no transfer to the slave must see ahb_hreadyout high and ahb_hresp low.
  bit no_transfer = 1;
  int no_transfer_checks = 0;
  bit watch_bus = 0;

  always @(negedge hclk) begin
    if (watch_bus && no_transfer) begin
      no_transfer_checks++;
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail($sformatf("data phase without a transfer: ahb_hreadyout %b, ahb_hresp %b", ahb_hreadyout, ahb_hresp));
    end
    if (ahb_hready === 1'b1) no_transfer = !(ahb_hsel && ahb_htrans[1]);
  end

  // REPORT STREAM
  // rpt_valid must stay high from its rise until the last beat is taken, with
  // rpt_ready low in a quarter of the cycles.
  bit rpt_valid_seen = 0;
  bit final_taken = 0;
  int report_count = 0;
  int report_beats = 0;
  int last_report_beats = 0;
  int valid_checks = 0;
  logic [63:0] last_report_beat0;
  longint valid_rise_cycle = -1;

  initial begin
    forever begin
      @(posedge clk);
      #(CLK_SKEW);
      rpt_ready = ($urandom_range(0, 3) != 0);
    end
  end

  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      rpt_valid_seen = 0;
      report_beats = 0;
    end else begin
      if (rpt_valid_seen && !final_taken) begin
        valid_checks++;
        if (rpt_valid !== 1'b1) fail("rpt_valid fell before the report's last beat was taken");
      end
      if (rpt_valid === 1'b1 && !rpt_valid_seen) valid_rise_cycle = cycle;
      final_taken = 0;
      if (rpt_valid === 1'b1 && rpt_ready === 1'b1) begin
        if (rpt_first === 1'b1) begin
          report_beats = 0;
          last_report_beat0 = rpt_data;
        end
        report_beats++;
        if (rpt_last === 1'b1) begin
          final_taken = 1;
          report_count++;
          last_report_beats = report_beats;
        end
      end
      rpt_valid_seen = (rpt_valid === 1'b1);
    end
  end

  // ESTIMATE STREAM
  bit ready_prev = 0;

  // Events of the configuration copy on the core side, by cycle: est_ready falls and
  // rises, the sequencer enters its copy state, the copy request rises and falls.
  bit copy_prev = 0;
  bit request_prev = 0;
  longint low_starts [$];
  longint low_ends [$];
  longint copy_entries [$];
  longint request_rises [$];
  longint request_falls [$];

  always @(negedge clk) begin
    if (est_ready === 1'b0 && ready_prev) low_starts.push_back(cycle);
    if (est_ready === 1'b1 && !ready_prev) low_ends.push_back(cycle);
    if (dut.u_seq.cfg_req && !copy_prev) copy_entries.push_back(cycle);
    if (dut.u_ahb.u_cfg_handshake.request && !request_prev) request_rises.push_back(cycle);
    if (!dut.u_ahb.u_cfg_handshake.request && request_prev) request_falls.push_back(cycle);
    ready_prev = (est_ready === 1'b1);
    copy_prev = dut.u_seq.cfg_req;
    request_prev = dut.u_ahb.u_cfg_handshake.request;
  end

  // Grid decisions and the table's use
  bit table_prev = 0;
  longint table_free_cycle = -1;
  longint decide_cycle = -1;

  always @(negedge clk) begin
    if (dut.u_grid.decide) decide_cycle = cycle;
    if (!dut.u_seq.table_in_use && table_prev) table_free_cycle = cycle;
    table_prev = dut.u_seq.table_in_use;
  end

  // FRAME_ERR in the fabric side, with the hclk edge that set it
  bit frame_prev = 0;
  longint frame_set_ps = -1;

  always @(negedge hclk) begin
    if (dut.u_ahb.frame_err && !frame_prev) frame_set_ps = hclk_rise_ps[$];
    frame_prev = dut.u_ahb.frame_err;
  end

  // Occasion with its beats taken at once when est_ready allows. wrong holds beat
  // indices that are sent with a wrong port, PRB or last mark.
  longint beat_cycle [];
  int wrong [$];

  task automatic send_occasion(input int ports, input int prbs, input int first_prb);
    int beats;
    int index;
    logic taken;
    longint now_cycle;
    beats = ports * prbs;
    beat_cycle = new[beats];
    @(posedge clk);
    #(CLK_SKEW);
    for (int i = 0; i < beats; i++) begin
      est_valid = 1'b1;
      est_data = {$urandom, $urandom, $urandom};
      est_port = 4'(i % ports);
      est_prb = 9'((first_prb + i / ports) % 512);
      est_last = (i == beats - 1);
      index = -1;
      foreach (wrong[w]) if (wrong[w] == i) index = w;
      if (index >= 0) begin
        case (i % 3)
          0: est_port = est_port + 4'd1;
          1: est_prb = est_prb + 9'd1;
          default: est_last = !est_last;
        endcase
      end
      do begin
        @(negedge clk);
        taken = est_ready;
        now_cycle = cycle;
        @(posedge clk);
        #(CLK_SKEW);
      end while (taken !== 1'b1);
      beat_cycle[i] = now_cycle;
    end
    est_valid = 1'b0;
    est_last = 1'b0;
  endtask

  task automatic wait_report(input int reports_before, input int limit);
    int waited;
    waited = 0;
    while (report_count == reports_before && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (report_count == reports_before) fail($sformatf("no report within %0d cycles", limit));
  endtask

  // CONFIGURATION
  function automatic logic [31:0] config_word(int layout, int beams, int rank, int subbands, int code, int first_prb);
    return {7'd0, 9'(first_prb), 3'd0, 2'(code), 5'(subbands), 1'(rank - 1), 3'(beams), 2'(layout)};
  endfunction

  function automatic int layout_ports(int layout);
    return (layout < 2) ? 16 : 8;
  endfunction

  // Waits until est_ready has been high for 64 cycles, so that the copy and its crossing are idle.
  task automatic wait_idle();
    int high;
    high = 0;
    repeat (8) @(posedge clk);
    while (high < 64) begin
      @(negedge clk);
      high = (est_ready === 1'b1) ? high + 1 : 0;
    end
  endtask

  task automatic configure(input logic [31:0] value);
    reg_write(ADDR_CONFIG, value);
    reg_write(ADDR_CTRL, 32'h1);
    wait_idle();
  endtask

  task automatic clear_status();
    reg_write(ADDR_STATUS, 32'hC);
  endtask

  // LATENCY FORMULA
  function automatic int ceil_div(int a, int b);
    return (a + b - 1) / b;
  endfunction

  // Terms of the latency up to the end of T_beam, and the whole latency
  function automatic void latency_formula(input int layout, input int beams, input int rank, input int subbands,
                                          output int to_beam, output int total);
    int ports;
    int n;
    int e;
    int w;
    int nb;
    int m;
    int t_entries;
    int t_sum;
    int t_beam;
    int t_upd;
    int t_rot;
    int t_wait;
    int t_eig;
    int t_quant_wb;
    int t_quant_sb;
    ports = layout_ports(layout);
    n = ports / 2;
    e = ports * (ports + 1) / 2;
    w = e / 2;
    case (layout)
      0: nb = 128;
      1: nb = 32;
      2: nb = 64;
      default: nb = 16;
    endcase
    m = 2 * beams;
    t_entries = ceil_div(4 * e, LANES) + (LANES == 3 ? 1 : 0);
    t_sum = (subbands + 1 > 3) ? subbands + 1 : 3;
    t_beam = (ceil_div(nb, LANES) + ceil_div(n, LANES)) * (LANES * n / 4 + 2 * n * n + 4 * n) + beams * n + n * n / 4 + 38;
    t_upd = (LANES == 3 && beams == 4) ? 24 : 16;
    t_rot = (24 > t_upd + 3) ? 24 : t_upd + 3;
    t_wait = (m == 4) ? 184 : 0;
    t_eig = ceil_div(beams, LANES) * (4 * n * n + 2 * m * n) + 60 + (3 * m * (m - 1) / 2 - 1) * t_rot + t_upd + t_wait;
    t_quant_wb = m + 4 + rank * (11 * m + 6);
    t_quant_sb = m + 3 + rank * (8 * m + 15) + (rank == 2 ? 16 * m + 27 : 0);
    to_beam = t_entries + (w + 1) * t_sum + ports + t_beam;
    total = to_beam + t_eig + t_quant_wb + subbands * (ports + 8 + t_eig + t_quant_sb) + 27;
  endfunction

  // TEST: INTAKE RATE
  // Beats are offered back to back. A PRB's time is counted from its last beat to the
  // next PRB's last beat.
  task automatic intake_rate(input int layout);
    int ports;
    int prbs;
    int e;
    int limit;
    int count [int];
    int sum;
    int most;
    int interval;
    int reports_before;
    string line;
    ports = layout_ports(layout);
    prbs = 24;
    e = ports * (ports + 1) / 2;
    limit = ceil_div(4 * e, LANES);
    configure(config_word(layout, 2, 1, 6, 0, 0));
    reports_before = report_count;
    send_occasion(ports, prbs, 0);
    line = "";
    sum = 0;
    most = 0;
    for (int p = 1; p < prbs; p++) begin
      interval = int'(beat_cycle[p * ports + ports - 1] - beat_cycle[(p - 1) * ports + ports - 1]);
      line = {line, $sformatf(" %0d", interval)};
      if (p >= 2) begin
        count[interval] = count.exists(interval) ? count[interval] + 1 : 1;
        if (interval > most) most = interval;
        if (p >= 3) sum += interval;
        if (interval > limit)
          fail($sformatf("PRB %0d took %0d cycles, more than ceil(4E / %0d) = %0d", p, interval, LANES, limit));
      end
      if (p >= 4 && LANES == 3) begin
        if (interval + int'(beat_cycle[(p - 1) * ports + ports - 1] - beat_cycle[(p - 3) * ports + ports - 1]) != 4 * e)
          fail($sformatf("PRBs %0d to %0d took other than 4E = %0d cycles", p - 2, p, 4 * e));
      end
      if (p >= 2 && LANES == 4 && interval != e) fail($sformatf("PRB %0d took %0d cycles, not E = %0d", p, interval, e));
    end
    $display("INTAKE %0d ports, %0d lanes, cycles between the last beats of PRBs 0 to %0d:%s", ports, LANES, prbs - 1,
             line);
    foreach (count[value])
      $display("INTAKE %0d ports: %0d cycles for %0d of PRBs 2 to %0d", ports, value, count[value], prbs - 1);
    $display("FIGURE intake_cycles_%0dports_max %0d", ports, most);
    $display("FIGURE intake_cycles_%0dports_prbs_3_to_%0d %0d", ports, prbs - 1, sum);
    wait_report(reports_before, 200000);
  endtask

  task automatic test_intake();
    intake_rate(0);
    intake_rate(3);
  endtask

  // TEST: CONFIGURATION COPY
  // A CTRL write of the value held makes the idle core take a copy. A second write follows
  // the first by gap hclk cycles. It is in the first copy's snapshot, or it makes a second
  // copy, either in the same run of est_ready low or after est_ready has risen. Every edge
  // of each copy is checked against the chain of synchronizer stages from the write:
  // - est_ready falls at the third clk edge after the hclk edge that sets the flag, and
  //   the sequencer enters its copy state one edge later;
  // - the request rises one edge after that, or at the third clk edge after the hclk
  //   edge that withdraws the previous answer, the third hclk rise after the previous
  //   request fell, when that is later;
  // - the answer leaves at the fourth hclk rise after the request, and est_ready rises at
  //   the fourth clk edge after the first clk edge that follows it.
  localparam int COPY_LENGTHS = 64;
  localparam int COPY_KINDS = 3;
  int copy_low_count [COPY_KINDS][COPY_LENGTHS];
  int copy_wait_count [COPY_LENGTHS];      // edges by which a request waited for the crossing
  bit copy_phase_bins [25];                // flag to first clk edge, in 100 ps bins of (0, Tclk]

  function automatic longint answer_edge(longint request);
    return clk_edge_after(hclk_rise_after(clk_edge_ps(request), 4));
  endfunction

  int copy_coincident = 0;

  function automatic bit on_clk_edge(longint t);
    longint offset;
    offset = (t - clk_ps / 2) % clk_ps;
    return offset <= 1 || offset >= clk_ps - 1;
  endfunction

  function automatic bit on_hclk_rise(longint t);
    longint rise;
    rise = hclk_rise_after(t - 2, 1);
    return rise >= 0 && rise <= t + 1;
  endfunction

  // A trial in which an edge of one clock falls on an edge of the other is checked but not counted.
  function automatic bit copy_edges_meet(input longint flags [2]);
    bit meet;
    meet = on_clk_edge(flags[0]) || on_clk_edge(flags[1]);
    foreach (request_rises[i]) begin
      meet |= on_hclk_rise(clk_edge_ps(request_rises[i]));
      meet |= on_clk_edge(hclk_rise_after(clk_edge_ps(request_rises[i]), 4));
    end
    foreach (request_falls[i]) begin
      meet |= on_hclk_rise(clk_edge_ps(request_falls[i]));
      meet |= on_clk_edge(hclk_rise_after(clk_edge_ps(request_falls[i]), 3));
    end
    return meet;
  endfunction

  task automatic count_low(input int kind, input longint length, input bit meet);
    if (length >= COPY_LENGTHS) fail($sformatf("est_ready low for %0d cycles", length));
    else if (!meet) copy_low_count[kind][int'(length)]++;
  endtask

  task automatic check_copies(input longint flags [2]);
    longint expected;
    longint idle_edge;
    bit meet;
    meet = copy_edges_meet(flags);
    if (meet) copy_coincident++;
    if (request_rises.size() != copy_entries.size() || request_falls.size() != request_rises.size())
      fail($sformatf("%0d copy states, %0d requests and %0d answers taken", copy_entries.size(), request_rises.size(),
                     request_falls.size()));
    if (low_starts.size() != low_ends.size() || low_starts.size() == 0 || low_starts.size() > 2
        || request_rises.size() < low_starts.size()) begin
      fail($sformatf("%0d runs of est_ready low for %0d copies", low_starts.size(), request_rises.size()));
      return;
    end

    // Each run of est_ready low starts from its write's flag.
    foreach (low_starts[j]) begin
      expected = clk_edge_after(flags[j == 0 ? 0 : 1]) + 2;
      if (low_starts[j] != expected)
        fail($sformatf("est_ready fell in cycle %0d, expected %0d", low_starts[j], expected));
    end

    foreach (request_rises[i]) begin
      expected = copy_entries[i] + 1;
      if (i > 0) begin
        idle_edge = clk_edge_after(hclk_rise_after(clk_edge_ps(request_falls[i - 1]), 3)) + 2;
        if (idle_edge > expected) begin
          if (!meet) copy_wait_count[int'(idle_edge - expected)]++;
          expected = idle_edge;
        end
      end
      if (request_rises[i] != expected)
        fail($sformatf("copy request at edge %0d, expected %0d", request_rises[i], expected));
      if (i < low_starts.size() && copy_entries[i] != low_starts[i] + 1)
        fail($sformatf("copy state from cycle %0d, est_ready fell in %0d", copy_entries[i], low_starts[i]));
    end

    // Each run ends with the last copy taken in it.
    if (low_starts.size() == 2) begin
      expected = answer_edge(request_rises[0]) + 4;
      if (low_ends[0] != expected) fail($sformatf("est_ready rose in cycle %0d, expected %0d", low_ends[0], expected));
      expected = answer_edge(request_rises[1]) + 4;
      if (low_ends[1] != expected) fail($sformatf("est_ready rose in cycle %0d, expected %0d", low_ends[1], expected));
      count_low(0, low_ends[0] - low_starts[0], meet);
      count_low(1, low_ends[1] - low_starts[1], meet);
    end else begin
      expected = answer_edge(request_rises[request_rises.size() - 1]) + 4;
      if (low_ends[0] != expected) fail($sformatf("est_ready rose in cycle %0d, expected %0d", low_ends[0], expected));
      count_low(request_rises.size() == 1 ? 0 : 2, low_ends[0] - low_starts[0], meet);
    end
  endtask

  task automatic copy_trial(input longint shift_ps, input int gap);
    longint flags [2];
    logic [31:0] unused;
    int status;
    wait_idle();
    shift_hclk(shift_ps);
    low_starts.delete();
    low_ends.delete();
    copy_entries.delete();
    request_rises.delete();
    request_falls.delete();
    ahb_access(1'b1, ADDR_CTRL, 32'h1, 3'd2, unused, status);
    flags[0] = done_ps;
    copy_phase_bins[int'((clk_edge_ps(clk_edge_after(flags[0])) - flags[0] - 1) * 25 / clk_ps)] = 1;
    repeat (gap) @(posedge hclk);
    ahb_access(1'b1, ADDR_CTRL, 32'h1, 3'd2, unused, status);
    flags[1] = done_ps;
    wait_idle();
    check_copies(flags);
  endtask

  task automatic test_copy();
    int trials;
    int low_min [COPY_KINDS];
    int low_max [COPY_KINDS];
    string names [COPY_KINDS];
    int bins_hit;
    names = '{"one copy, crossing idle", "one copy after a copy", "two copies in one run"};
    trials = 0;
    for (int gap = 0; gap <= 14; gap++)
      for (int step = 0; step < 100; step++) begin
        copy_trial(37, gap);
        trials++;
      end
    for (int kind = 0; kind < COPY_KINDS; kind++) begin
      low_min[kind] = 1000;
      low_max[kind] = 0;
      for (int value = 0; value < COPY_LENGTHS; value++) begin
        if (copy_low_count[kind][value] == 0) continue;
        $display("COPY %s: est_ready low %0d cycles in %0d runs", names[kind], value, copy_low_count[kind][value]);
        if (value < low_min[kind]) low_min[kind] = value;
        if (value > low_max[kind]) low_max[kind] = value;
      end
    end
    for (int value = 0; value < COPY_LENGTHS; value++)
      if (copy_wait_count[value] > 0)
        $display("COPY request waited %0d cycles for the crossing in %0d copies", value, copy_wait_count[value]);
    bins_hit = 0;
    foreach (copy_phase_bins[b]) bins_hit += copy_phase_bins[b];
    $display("COPY %0d trials of two writes at clk period %0.3f ns, flag to the next clk edge in %0d of 25 bins of Tclk / 25",
             trials, clk_period, bins_hit);
    $display("COPY %0d trials with an edge of one clock on an edge of the other, checked and not counted",
             copy_coincident);
    $display("FIGURE copy_low_idle_cycles %0d to %0d", low_min[0], low_max[0]);
    $display("FIGURE copy_low_after_copy_cycles %0d to %0d", low_min[1], low_max[1]);
    $display("FIGURE copy_low_two_copies_cycles %0d to %0d", low_min[2], low_max[2]);
  endtask

  // TEST: END OF THE GRID TABLE'S USE
  // First one occasion without a write gives the latency and the first cycle without the
  // table. Then each occasion has one slice-3 write placed so that the core decides it in
  // a set cycle after the last beat, from five before that cycle to four after it.
  task automatic table_release(input int layout, input int beams, input int rank, input int subbands,
                               output int release_offset);
    int ports;
    int to_beam;
    int total;
    int reports_before;
    longint last_cycle;
    ports = layout_ports(layout);
    latency_formula(layout, beams, rank, subbands, to_beam, total);
    configure(config_word(layout, beams, rank, subbands, 0, 0));
    reports_before = report_count;
    send_occasion(ports, 4 * subbands, 0);
    last_cycle = beat_cycle[ports * 4 * subbands - 1];
    wait_report(reports_before, 200000);
    if (valid_rise_cycle - last_cycle != total)
      fail($sformatf("latency %0d cycles, the formula gives %0d", valid_rise_cycle - last_cycle, total));
    release_offset = int'(table_free_cycle - last_cycle);
    if (release_offset != to_beam + TABLE_FREE_AFTER_BEAM)
      fail($sformatf("table free %0d cycles after the last beat, not %0d after the end of T_beam", release_offset,
                     TABLE_FREE_AFTER_BEAM));
    $display("GRIDEND layout %0d, L = %0d, rank %0d, %0d subbands, %0d lanes: latency %0d (formula %0d), terms to the end of T_beam %0d, first cycle without the table %0d, difference %0d",
             layout, beams, rank, subbands, LANES, valid_rise_cycle - last_cycle, total, to_beam, release_offset,
             release_offset - to_beam);
  endtask

  task automatic write_at_offset(input int layout, input int subbands, input int offset,
                                 output int status);
    int ports;
    int reports_before;
    longint last_cycle;
    longint launch_ps;
    longint address_target;
    longint rise;
    longint shift;
    logic [31:0] unused;
    ports = layout_ports(layout);
    grid_slices(SPARE_WORD);
    wait_idle();
    reports_before = report_count;
    decide_cycle = -1;
    send_occasion(ports, 4 * subbands, 0);
    last_cycle = beat_cycle[ports * 4 * subbands - 1];

    // launch in the middle of the cycle before the core's sample
    launch_ps = clk_edge_ps(last_cycle + longint'(offset) - 2) + clk_ps / 2;
    address_target = launch_ps - HCLK_PS;
    @(posedge hclk);
    rise = now_ps();
    shift = (address_target - HCLK_PS - rise - HCLK_PS) % HCLK_PS;
    hclk_shift_ps = shift;
    while (now_ps() < address_target - HCLK_PS) @(posedge hclk);
    if (now_ps() != address_target - HCLK_PS) fail("hclk not moved onto the target edge");
    ahb_access(1'b1, ADDR_GRID + 13'(SPARE_WORD * 16 + 12), $urandom, 3'd2, unused, status, 1);
    if (address_ps != address_target) fail("grid write address phase not at its target edge");
    if (decide_cycle - last_cycle != offset)
      fail($sformatf("grid write decided %0d cycles after the last beat, placed at %0d", decide_cycle - last_cycle,
                     offset));
    wait_report(reports_before, 200000);
  endtask

  task automatic test_gridend();
    int configs [5][4];
    int offsets [5];
    int release_offset;
    int status;
    int first_written;
    logic [31:0] data;
    configs = '{'{3, 2, 1, 1}, '{2, 3, 1, 2}, '{1, 2, 2, 1}, '{0, 4, 2, 2}, '{0, 2, 1, 3}};
    foreach (configs[c]) table_release(configs[c][0], configs[c][1], configs[c][2], configs[c][3], offsets[c]);

    // writes around the end of the first configuration's use of the table
    release_offset = offsets[0];
    configure(config_word(3, 2, 1, 1, 0, 0));
    first_written = -1;
    for (int offset = release_offset - 5; offset <= release_offset + 4; offset++) begin
      write_at_offset(3, 1, offset, status);
      reg_read(ADDR_STATUS, data);
      $display("GRIDEND write decided %0d cycles after the last beat: %0s, GRID_ERR %b", offset,
               status == AHB_OKAY ? "OKAY" : "ERROR", data[GRID_ERR]);
      if (data[GRID_ERR] !== (status == AHB_ERROR)) fail("GRID_ERR does not follow the write's response");
      if (status == AHB_OKAY && first_written < 0) first_written = offset;
      if (status == AHB_ERROR && first_written >= 0) fail("a write refused after one was written");
      if ((status == AHB_OKAY) != (offset >= release_offset)) fail("write outcome differs from the table's use");
      if (data[GRID_ERR] === 1'b1) clear_status();
    end
    $display("FIGURE gridend_last_refused %0d", first_written - 1);
    $display("FIGURE gridend_first_written %0d", first_written);
  endtask

  // TEST: FRAMING ERROR FLAG
  // Each occasion moves hclk by a new amount, sends a wrong beat, and counts the hclk edges
  // from the clk edge after the one that took the beat to the edge that set FRAME_ERR.
  // Software then clears the flag, and a second wrong beat of the same occasion must not
  // set it again.
  task automatic test_frame();
    int edges;
    int count [int];
    int coincident;
    int reports_before;
    longint reference_ps;
    logic [31:0] data;
    bit phase_bins [25];
    int bins_hit;
    coincident = 0;
    configure(config_word(3, 2, 1, 2, 1, 0));
    for (int k = 0; k < 100; k++) begin
      wait_idle();
      shift_hclk(longint'((k * 173) % 2500));
      clear_status();
      wrong.delete();
      wrong.push_back(3 + k % 9);
      wrong.push_back(100 + k % 9);
      frame_set_ps = -1;
      reports_before = report_count;
      fork
        send_occasion(8, 16, 0);
        begin
          while (frame_set_ps < 0) @(posedge hclk);
          reference_ps = clk_edge_ps(beat_cycle[wrong[0]] + 2);
          edges = hclk_rises_between(reference_ps, frame_set_ps);
          phase_bins[int'((hclk_rise_after(reference_ps, 1) - reference_ps - 1) / 100)] = 1;
          reg_write(ADDR_STATUS, 32'h8);
          reg_read(ADDR_STATUS, data);
          if (data[FRAME_ERR] !== 1'b0) fail("FRAME_ERR not cleared during the occasion");
        end
      join
      wait_report(reports_before, 200000);
      if (edges < 0) begin
        coincident++;
      end else begin
        count[edges] = count.exists(edges) ? count[edges] + 1 : 1;
        if (edges != 3) fail($sformatf("FRAME_ERR set at hclk edge %0d after the reference clk edge", edges));
      end
      if (last_report_beat0[29] !== 1'b1) fail("report beat 0 lacks the framing error");
      reg_read(ADDR_STATUS, data);
      if (data[FRAME_ERR] !== 1'b0) fail("FRAME_ERR set again by a later wrong beat of the same occasion");
    end
    wrong.delete();
    foreach (count[value]) $display("FRAME FRAME_ERR set at hclk edge %0d after the reference in %0d occasions", value,
                                    count[value]);
    $display("FRAME %0d occasions with an hclk edge on the reference clk edge, not counted", coincident);
    bins_hit = 0;
    foreach (phase_bins[b]) bins_hit += phase_bins[b];
    $display("FRAME reference clk edge to the next hclk rise in %0d of 25 bins of 100 ps", bins_hit);
  endtask

  // TEST: WHAT RAISES THE CONFIGURATION CHANGE FLAG
  // With the core idle and enabled, est_ready must stay high for 40 cycles after every
  // access but a CTRL or CONFIG write, and fall after those, also of the value held.
  task automatic ready_after(input string what, input bit expect_fall);
    int low;
    low = 0;
    repeat (40) begin
      @(negedge clk);
      if (est_ready !== 1'b1) low++;
    end
    $display("FLAG %s: est_ready low in %0d of the next 40 cycles", what, low);
    if (low > 0 && !expect_fall) fail($sformatf("%s lowers est_ready", what));
    if (low == 0 && expect_fall) fail($sformatf("%s does not lower est_ready", what));
    wait_idle();
  endtask

  task automatic test_flag();
    logic [31:0] data;
    logic [31:0] held;
    int status;
    configure(config_word(3, 2, 1, 1, 0, 0));
    reg_read(ADDR_CONFIG, held);
    reg_write(ADDR_STATUS, 32'hC);
    ready_after("STATUS write", 0);
    reg_write(ADDR_ID, 32'h1234_5678);
    ready_after("ID write", 0);
    reg_write(ADDR_UNMAPPED, 32'hFFFF_FFFF);
    ready_after("unmapped write", 0);
    for (int s = 0; s < 3; s++) begin
      reg_write(ADDR_GRID + 13'(SPARE_WORD * 16 + s * 4), $urandom);
      ready_after($sformatf("grid slice %0d write", s), 0);
    end
    reg_write(ADDR_GRID + 13'(SPARE_WORD * 16 + 12), $urandom);
    ready_after("grid slice 3 write", 0);
    ahb_access(1'b1, ADDR_CTRL, 32'h0, 3'd0, data, status);
    if (status != AHB_ERROR) fail("byte write to CTRL not refused");
    ready_after("byte write to CTRL", 0);
    reg_read(ADDR_CTRL, data);
    reg_read(ADDR_CONFIG, data);
    reg_read(ADDR_STATUS, data);
    ready_after("reads", 0);
    reg_write(ADDR_CTRL, 32'h1);
    ready_after("CTRL write of the value held", 1);
    reg_write(ADDR_CONFIG, held);
    ready_after("CONFIG write of the value held", 1);
  endtask

  // TEST: PRB INDICES MODULO 512
  task automatic test_prbwrap();
    logic [31:0] data;
    int reports_before;
    configure(config_word(3, 2, 1, 1, 0, 510));
    clear_status();
    reports_before = report_count;
    send_occasion(8, 4, 510);
    wait_report(reports_before, 200000);
    reg_read(ADDR_STATUS, data);
    $display("PRBWRAP PRBs 510, 511, 0, 1: report framing bit %b, STATUS.FRAME_ERR %b, %0d beats",
             last_report_beat0[29], data[FRAME_ERR], last_report_beats);
    if (last_report_beat0[29] !== 1'b0 || data[FRAME_ERR] !== 1'b0) fail("framing error on PRBs that wrap at 512");
  endtask

  // TEST: CONFIG OUT OF RANGE
  task automatic core_reset();
    rst_n = 1'b0;
    #20.0;
    rst_n = 1'b1;
  endtask

  task automatic normal_occasion(input string what);
    int reports_before;
    configure(config_word(3, 2, 1, 1, 0, 0));
    reports_before = report_count;
    send_occasion(8, 4, 0);
    wait_report(reports_before, 200000);
    $display("RANGE %s: a valid occasion gives a report of %0d beats", what, last_report_beats);
    if (last_report_beats != 3) fail("report after recovery does not have 3 beats");
  endtask

  // Beats of one subband are sent, then the core is watched for a report, for beats taken
  // and for its state over the given number of cycles.
  task automatic stuck_occasion(input string what, input logic [31:0] value, input int prbs, input int cycles);
    int reports_before;
    int ready_high;
    logic [31:0] data;
    configure(value);
    reports_before = report_count;
    send_occasion(8, prbs, 0);
    ready_high = 0;
    repeat (cycles) begin
      @(negedge clk);
      if (est_ready === 1'b1) ready_high++;
    end
    reg_read(ADDR_STATUS, data);
    $display("RANGE %s: %0d reports, est_ready high in %0d of %0d cycles, STATUS 0x%01h, sequencer state %0d", what,
             report_count - reports_before, ready_high, cycles, data[3:0], dut.u_seq.state);
    if (report_count != reports_before) fail($sformatf("%s gave a report", what));
    core_reset();
  endtask

  // With +range_in_bounds the values are moved into their ranges, and every check must fail.
  bit range_in_bounds = 0;

  task automatic test_range();
    range_in_bounds = $test$plusargs("range_in_bounds");
    stuck_occasion("L = 0", config_word(3, range_in_bounds ? 2 : 0, 1, 1, 0, 0), 4, 100000);
    normal_occasion("after L = 0 and a core reset");
    stuck_occasion("no subbands", config_word(3, 2, 1, range_in_bounds ? 1 : 0, 0, 0), 4, 100000);
    normal_occasion("after no subbands and a core reset");
    overlong_report();
  endtask

  // The report buffer holds 20 beats, so 19 subbands write past its end. The report
  // buffer's own assertion reports that write.
  task automatic overlong_report();
    int reports_before;
    configure(config_word(3, 2, 1, range_in_bounds ? 18 : 19, 0, 0));
    reports_before = report_count;
    send_occasion(8, range_in_bounds ? 72 : 76, 0);
    wait_report(reports_before, 400000);
    $display("RANGE %0d subbands: report of %0d beats", range_in_bounds ? 18 : 19, last_report_beats);
    if (last_report_beats != 21) fail("19 subbands give other than 21 report beats");
  endtask

  // FINISH
  task automatic finish_run();
    if (no_transfer_checks > 0)
      $display("NOTE %0d hclk cycles of data phases without a transfer, slave ready with OKAY in each",
               no_transfer_checks);
    $display("NOTE %0d reports, rpt_valid held in %0d cycles before a last beat was taken", report_count,
             valid_checks);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  initial begin : watchdog
    longint limit;
    limit = 3000000;
    void'($value$plusargs("watchdog_cycles=%d", limit));
    #1;
    while (cycle < limit) @(posedge clk);
    fail($sformatf("watchdog: run still going after %0d clk cycles", limit));
    finish_run();
  end

  // MAIN
  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    $display("test %s, %0d lanes, clk period %0.3f ns", test_name, LANES, clk_period);
    rst_n = 1'b0;
    hresetn = 1'b0;
    #50.0;
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (4) @(posedge hclk);
    watch_bus = 1;
    noise_on = 1;
    case (test_name)
      "intake": test_intake();
      "copy": test_copy();
      "gridend": begin
        noise_on = 0;
        test_gridend();
      end
      "frame": test_frame();
      "flag": test_flag();
      "prbwrap": test_prbwrap();
      "range": test_range();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (20) @(posedge clk);
    finish_run();
  end

endmodule
