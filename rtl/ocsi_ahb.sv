// AHB-Lite register slave and its clock crossings to the core.
module ocsi_ahb (
  input  logic                hclk,
  input  logic                hrst,
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // AHB-LITE SLAVE
  input  logic                ahb_hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [12:0]         ahb_haddr,   // bits 1:0 unused, transfers are 32-bit
  input  logic [2:0]          ahb_hburst,  // not used
  input  logic [3:0]          ahb_hprot,   // not used
  input  logic [1:0]          ahb_htrans,  // bit 0 unused, BUSY is taken as IDLE
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                ahb_hwrite,
  input  logic [2:0]          ahb_hsize,
  input  logic [31:0]         ahb_hwdata,
  input  logic                ahb_hready,
  output logic                ahb_hreadyout,
  output logic                ahb_hresp,
  output logic [31:0]         ahb_hrdata,

  // CONFIGURATION COPY (clk)
  input  logic                cfg_req,
  output logic                cfg_ack,
  output ocsi_pkg::cfg_t      cfg_data,
  output logic                cfg_dirty,

  // GRID-TABLE WRITE (clk)
  output logic                grid_req,
  output logic [7:0]          grid_addr,
  output logic [127:0]        grid_data,
  input  logic                grid_done,
  input  logic                grid_accept,

  // CORE STATUS (clk)
  input  logic                core_busy,
  input  logic                frame_err_toggle
);

  localparam logic [31:0] BLOCK_ID = 32'h0C51_0100;
  localparam logic [21:0] CONFIG_RESET = 22'h00_0048;

  typedef enum logic [2:0] {
    PHASE_NONE,    // no data phase, or a zero-wait OKAY
    PHASE_READ,
    PHASE_WRITE,
    PHASE_LAUNCH,  // slice-3 write waits to launch its commit
    PHASE_WAIT,    // slice-3 write waits for the core's answer
    PHASE_ERROR1,
    PHASE_ERROR2
  } phase_t;

  typedef enum logic [2:0] {
    TARGET_NONE,
    TARGET_ID,
    TARGET_CTRL,
    TARGET_CONFIG,
    TARGET_STATUS,
    TARGET_SLICE0,
    TARGET_SLICE1,
    TARGET_SLICE2
  } target_t;

  // RESET VIEWS
  // Each domain sees the other's reset through a synchronizer without reset
  // of its own, so that the view is valid in the first cycle after a reset.
  // Each half of a crossing is held in reset while either domain is.
  logic core_in_reset_h;    // hclk view of rst
  logic fabric_in_reset_c;  // clk view of hrst
  logic fabric_half_rst;    // hclk halves of the crossings
  logic core_half_rst;      // clk halves of the crossings

  ocsi_sync u_core_reset_sync (
    .clk (hclk),
    .rst (1'b0),
    .d   (rst),
    .q   (core_in_reset_h)
  );

  ocsi_sync u_fabric_reset_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (hrst),
    .q   (fabric_in_reset_c)
  );

  assign fabric_half_rst = hrst || core_in_reset_h;
  assign core_half_rst = rst || fabric_in_reset_c;

  // ADDRESS PHASE
  logic      address_valid;
  logic      register_page;
  logic      grid_page;
  target_t   target;
  target_t   target_q;
  logic [7:0] word_q;
  logic      address_clk;

  assign address_valid = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign register_page = !ahb_haddr[12] && (ahb_haddr[11:4] == 8'd0);
  assign grid_page = ahb_haddr[12];

  always_comb begin
    target = TARGET_NONE;
    if (register_page) begin
      case (ahb_haddr[3:2])
        2'd0: target = TARGET_ID;
        2'd1: target = TARGET_CTRL;
        2'd2: target = TARGET_CONFIG;
        default: target = TARGET_STATUS;
      endcase
    end else if (grid_page && ahb_hwrite) begin
      case (ahb_haddr[3:2])
        2'd0: target = TARGET_SLICE0;
        2'd1: target = TARGET_SLICE1;
        2'd2: target = TARGET_SLICE2;
        default: target = TARGET_NONE;
      endcase
    end
  end

  ocsi_icg u_address_gate (
    .clk         (hclk),
    .enable      (address_valid),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    target_q <= target;
    word_q <= ahb_haddr[11:4];
  end

  // DATA PHASE
  phase_t phase;
  phase_t address_next;
  phase_t phase_next;
  logic   commit_write;
  logic   grid_src_idle;
  logic   grid_src_done;
  logic   grid_accept_hold;
  logic   launch;
  logic   commit_refused;
  logic   write_now;

  assign commit_write = grid_page && ahb_hwrite && (ahb_haddr[3:2] == 2'd3);

  always_comb begin
    if (!address_valid) begin
      address_next = PHASE_NONE;
    end else if (ahb_hsize != 3'b010) begin
      address_next = PHASE_ERROR1;
    end else if (commit_write) begin
      address_next = core_in_reset_h ? PHASE_ERROR1 : PHASE_LAUNCH;
    end else if (ahb_hwrite) begin
      address_next = PHASE_WRITE;
    end else begin
      address_next = PHASE_READ;
    end
  end

  // A commit ends with ERROR when the core refuses the word or is seen in
  // reset before it answers. The answer is dropped in the second case, since
  // the core may have been reset after writing the word.
  always_comb begin
    phase_next = address_next;
    commit_refused = 1'b0;
    case (phase)
      PHASE_LAUNCH: begin
        if (core_in_reset_h) begin
          phase_next = PHASE_ERROR1;
          commit_refused = 1'b1;
        end else if (grid_src_idle) begin
          phase_next = PHASE_WAIT;
        end else begin
          phase_next = PHASE_LAUNCH;
        end
      end
      PHASE_WAIT: begin
        if (core_in_reset_h) begin
          phase_next = PHASE_ERROR1;
          commit_refused = 1'b1;
        end else if (grid_src_done) begin
          phase_next = grid_accept_hold ? PHASE_NONE : PHASE_ERROR1;
          commit_refused = !grid_accept_hold;
        end else begin
          phase_next = PHASE_WAIT;
        end
      end
      PHASE_ERROR1: begin
        phase_next = PHASE_ERROR2;
      end
      default: begin
        if (address_valid && commit_write && ahb_hsize == 3'b010 && core_in_reset_h) begin
          commit_refused = 1'b1;
        end
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    if (hrst) begin
      phase <= PHASE_NONE;
    end else begin
      phase <= phase_next;
    end
  end

  assign launch = (phase == PHASE_LAUNCH) && !core_in_reset_h && grid_src_idle;
  assign write_now = (phase == PHASE_WRITE);
  assign ahb_hreadyout = !(phase == PHASE_LAUNCH || phase == PHASE_WAIT || phase == PHASE_ERROR1);
  assign ahb_hresp = (phase == PHASE_ERROR1 || phase == PHASE_ERROR2);

  // CTRL AND CONFIG
  logic        ctrl_enable;
  logic [21:0] config_q;      // CONFIG bits 24:16 and 12:0
  logic        ctrl_write;
  logic        config_write;
  logic        settings_write;
  logic        ctrl_clk;
  logic        config_clk;

  assign ctrl_write = write_now && (target_q == TARGET_CTRL);
  assign config_write = write_now && (target_q == TARGET_CONFIG);
  assign settings_write = ctrl_write || config_write;

  ocsi_icg u_ctrl_gate (
    .clk         (hclk),
    .enable      (ctrl_write || hrst),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (hrst) begin
      ctrl_enable <= 1'b0;
    end else begin
      ctrl_enable <= ahb_hwdata[0];
    end
  end

  ocsi_icg u_config_gate (
    .clk         (hclk),
    .enable      (config_write || hrst),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (hrst) begin
      config_q <= CONFIG_RESET;
    end else begin
      config_q <= {ahb_hwdata[24:16], ahb_hwdata[12:0]};
    end
  end

  // GRID WRITE BUFFER
  logic [31:0] slice0_q;
  logic [31:0] slice1_q;
  logic [31:0] slice2_q;
  logic        slice0_clk;
  logic        slice1_clk;
  logic        slice2_clk;

  ocsi_icg u_slice0_gate (
    .clk         (hclk),
    .enable      (write_now && target_q == TARGET_SLICE0),
    .test_enable (scan_en),
    .gated_clk   (slice0_clk)
  );

  always_ff @(posedge slice0_clk) begin
    slice0_q <= ahb_hwdata;
  end

  ocsi_icg u_slice1_gate (
    .clk         (hclk),
    .enable      (write_now && target_q == TARGET_SLICE1),
    .test_enable (scan_en),
    .gated_clk   (slice1_clk)
  );

  always_ff @(posedge slice1_clk) begin
    slice1_q <= ahb_hwdata;
  end

  ocsi_icg u_slice2_gate (
    .clk         (hclk),
    .enable      (write_now && target_q == TARGET_SLICE2),
    .test_enable (scan_en),
    .gated_clk   (slice2_clk)
  );

  always_ff @(posedge slice2_clk) begin
    slice2_q <= ahb_hwdata;
  end

  // GRID COMMIT HOLDING REGISTER
  // Loaded only at launch and never reset, so the core reads a whole word
  // whatever either reset does while the request is in flight.
  logic [127:0] commit_data;
  logic [7:0]   commit_addr;
  logic         commit_clk;

  ocsi_icg u_commit_gate (
    .clk         (hclk),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clk   (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    commit_data <= {ahb_hwdata, slice2_q, slice1_q, slice0_q};
    commit_addr <= word_q;
  end

  assign grid_addr = commit_addr;
  assign grid_data = commit_data;

  // GRID CROSSING
  logic grid_pending;

  ocsi_handshake u_grid_handshake (
    .src_clk     (hclk),
    .src_rst     (fabric_half_rst),
    .src_start   (launch),
    .src_idle    (grid_src_idle),
    .src_done    (grid_src_done),
    .dst_clk     (clk),
    .dst_rst     (core_half_rst),
    .dst_pending (grid_pending),
    .dst_answer  (grid_done)
  );

  assign grid_req = grid_pending;

  // Answer holding register, read on the fabric side with grid_src_done
  logic accept_clk;

  ocsi_icg u_accept_gate (
    .clk         (clk),
    .enable      (grid_done && grid_pending),
    .test_enable (scan_en),
    .gated_clk   (accept_clk)
  );

  always_ff @(posedge accept_clk) begin
    grid_accept_hold <= grid_accept;
  end

  // CONFIGURATION CROSSING
  logic           cfg_pending;
  logic           cfg_taken;
  logic           snapshot_take;
  logic           snapshot_clk;
  ocsi_pkg::cfg_t snapshot;
  logic           cfg_done;
  logic           cfg_data_clk;
  ocsi_pkg::cfg_t cfg_data_q;
  logic           cfg_ack_q;
  logic           dirty_h;

  ocsi_handshake u_cfg_handshake (
    .src_clk     (clk),
    .src_rst     (core_half_rst),
    .src_start   (cfg_req),
    /* verilator lint_off PINCONNECTEMPTY */
    .src_idle    (),
    /* verilator lint_on PINCONNECTEMPTY */
    .src_done    (cfg_done),
    .dst_clk     (hclk),
    .dst_rst     (fabric_half_rst),
    .dst_pending (cfg_pending),
    .dst_answer  (cfg_taken)
  );

  // The snapshot is taken, and the change flag cleared, one hclk cycle before
  // the answer is sent. The flag's fall then reaches the core no later than
  // the answer, so the core does not ask again for the copy it just got.
  assign snapshot_take = cfg_pending && !cfg_taken;

  always_ff @(posedge hclk) begin
    if (fabric_half_rst) begin
      cfg_taken <= 1'b0;
    end else begin
      cfg_taken <= snapshot_take;
    end
  end

  ocsi_icg u_snapshot_gate (
    .clk         (hclk),
    .enable      (snapshot_take),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= {ctrl_enable, config_q};
  end

  // A write in the cycle of a snapshot is not in it, so it keeps the flag set.
  // The flag is set by a fabric reset, which changes both registers.
  always_ff @(posedge hclk) begin
    if (hrst) begin
      dirty_h <= 1'b1;
    end else if (settings_write) begin
      dirty_h <= 1'b1;
    end else if (snapshot_take) begin
      dirty_h <= 1'b0;
    end
  end

  ocsi_sync u_dirty_sync (
    .clk (clk),
    .rst (core_half_rst),
    .d   (dirty_h),
    .q   (cfg_dirty)
  );

  ocsi_icg u_cfg_data_gate (
    .clk         (clk),
    .enable      (cfg_done),
    .test_enable (scan_en),
    .gated_clk   (cfg_data_clk)
  );

  always_ff @(posedge cfg_data_clk) begin
    cfg_data_q <= snapshot;
  end

  always_ff @(posedge clk) begin
    if (core_half_rst) begin
      cfg_ack_q <= 1'b0;
    end else begin
      cfg_ack_q <= cfg_done;
    end
  end

  assign cfg_ack = cfg_ack_q;
  assign cfg_data = cfg_data_q;

  // STATUS SOURCES ON THE CORE SIDE
  // The intake's toggle returns to 0 in a core reset. That change is masked,
  // and the crossing toggle is cleared by a fabric reset alone, so a core
  // reset never shows as a framing error.
  logic busy_c;
  logic frame_toggle_prev;
  logic frame_toggle_c;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_c <= 1'b0;
    end else begin
      busy_c <= core_busy;
    end
  end

  always_ff @(posedge clk) begin
    frame_toggle_prev <= frame_err_toggle;
  end

  always_ff @(posedge clk) begin
    if (fabric_in_reset_c) begin
      frame_toggle_c <= 1'b0;
    end else if (!rst && frame_err_toggle != frame_toggle_prev) begin
      frame_toggle_c <= !frame_toggle_c;
    end
  end

  // STATUS
  logic busy_h;
  logic frame_toggle_h;
  logic frame_toggle_h_prev;
  logic grid_err;
  logic frame_err;
  logic status_write;

  ocsi_sync u_busy_sync (
    .clk (hclk),
    .rst (hrst),
    .d   (busy_c),
    .q   (busy_h)
  );

  ocsi_sync u_frame_sync (
    .clk (hclk),
    .rst (hrst),
    .d   (frame_toggle_c),
    .q   (frame_toggle_h)
  );

  assign status_write = write_now && (target_q == TARGET_STATUS);

  // A flag set in the cycle of its clear stays set.
  always_ff @(posedge hclk) begin
    if (hrst) begin
      frame_toggle_h_prev <= 1'b0;
      grid_err <= 1'b0;
      frame_err <= 1'b0;
    end else begin
      frame_toggle_h_prev <= frame_toggle_h;
      if (commit_refused) begin
        grid_err <= 1'b1;
      end else if (status_write && ahb_hwdata[2]) begin
        grid_err <= 1'b0;
      end
      if (frame_toggle_h != frame_toggle_h_prev) begin
        frame_err <= 1'b1;
      end else if (status_write && ahb_hwdata[3]) begin
        frame_err <= 1'b0;
      end
    end
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    case (target_q)
      TARGET_ID: read_value = BLOCK_ID;
      TARGET_CTRL: read_value = {31'd0, ctrl_enable};
      TARGET_CONFIG: read_value = {7'd0, config_q[21:13], 3'd0, config_q[12:0]};
      TARGET_STATUS: read_value = {28'd0, frame_err, grid_err, busy_h, !core_in_reset_h};
      default: read_value = 32'd0;
    endcase
  end

  assign ahb_hrdata = (phase == PHASE_READ) ? read_value : 32'd0;

endmodule
