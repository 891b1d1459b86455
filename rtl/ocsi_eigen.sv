// Eigen engine: projection onto the chosen beams and three cyclic Jacobi sweeps through the lanes.
module ocsi_eigen (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // SEQUENCER
  input  logic                   eig_start,
  output logic                   eig_done,
  /* verilator lint_off UNUSEDSIGNAL */
  input  ocsi_pkg::cfg_t         cfg,           // layout and beams only
  /* verilator lint_on UNUSEDSIGNAL */

  // CHOSEN BEAMS
  input  logic [3:0][7:0][31:0]  sel_coef,

  // NORMALIZED COVARIANCE
  output logic                   eig_cov_rd,
  output logic [3:0]             eig_cov_i,
  output logic [3:0]             eig_cov_j,
  input  logic [35:0]            cov_rd_data,

  // LANES
  output logic [3:0]             eig_valid,
  output logic                   eig_first,
  output logic                   eig_last,
  output logic [4:0]             eig_shift,
  output logic [3:0][47:0]       eig_a,
  output logic [3:0][35:0]       eig_b,
  input  logic [3:0]             lane_result_valid,
  input  logic [3:0][55:0]       lane_result,

  // ANGLE UNIT
  output logic                   jac_start,
  output logic signed [23:0]     jac_diag_p,
  output logic signed [23:0]     jac_diag_q,
  output logic [47:0]            jac_pivot,
  input  logic                   jac_done,
  input  logic signed [17:0]     jac_cos,
  input  logic [35:0]            jac_sigma,
  input  logic signed [23:0]     jac_diag_p_out,
  input  logic signed [23:0]     jac_diag_q_out,

  // REGISTER FILE
  output logic                   rf_active,
  output logic [3:0]             rf_rd_en,
  output logic                   rf_rd_sel_v,
  output logic                   rf_rd_half,
  output logic [2:0]             rf_rd_col,
  output logic                   rf_rd_raw,
  input  logic [3:0][47:0]       rf_rd_data,
  output logic [3:0]             rf_wr_en,
  output logic                   rf_wr_sel_v,
  output logic                   rf_wr_half,
  output logic [2:0]             rf_wr_col,
  output logic                   rf_wr_track,
  output logic [3:0][55:0]       rf_wr_data,
  output logic                   rf_wr_v_clear,
  output logic                   rf_wr_v_diag
);

  localparam logic [1:0] MODE_Y = 2'd0;
  localparam logic [1:0] MODE_C = 2'd1;
  localparam logic [1:0] MODE_J = 2'd2;

  typedef enum logic [2:0] {
    ST_IDLE,
    ST_Y,
    ST_Y_DRAIN,
    ST_C,
    ST_C_DRAIN,
    ST_JAC
  } state_t;

  // Destination of a sum, carried from the operand stage to the lane result
  typedef struct packed {
    logic [3:0] lanes;
    logic       sel_v;
    logic       half;
    logic [2:0] col;
    logic [1:0] mode;
    logic [2:0] p;
    logic [2:0] q;
    logic       last_a;
    logic       last_v;
  } wtag_t;

  // Matrix index k is kept in row and column k for k < L and k - L + 4 above, so lane l owns
  // beam slot l of both polarizations. The projection stores Y[i][k] transposed, in row k and
  // column i mod N, of A for the first polarization and of V for the second.
  function automatic logic [2:0] phys_index(input logic [3:0] k, input logic [2:0] l);
    if (k < {1'b0, l}) begin
      return k[2:0];
    end
    return 3'(k - {1'b0, l} + 4'd4);
  endfunction

  function automatic logic [3:0] ring_mod(input logic [3:0] x, input logic [3:0] m);
    return (x >= m) ? x - m : x;
  endfunction

  function automatic logic touches(input logic [2:0] p1, input logic [2:0] q1,
                                   input logic [2:0] p2, input logic [2:0] q2);
    return (p1 == p2) | (p1 == q2) | (q1 == p2) | (q1 == q2);
  endfunction

  function automatic logic [17:0] neg18(input logic [17:0] x);
    return -x;
  endfunction

  // CONFIGURATION, TAKEN AT EIG_START
  logic wide;
  logic [2:0] beams;
  logic [3:0] lane_on;
  logic [2:0] last_term;
  logic [3:0] last_row;
  logic [3:0] ring_len;
  logic [6:0] rotations;
  logic [3:0] lane_on_d;
  logic [6:0] rotations_d;

  for (genvar l = 0; l < 4; l++) begin : g_lane_on
    assign lane_on_d[l] = 3'(l) < cfg.beams;
  end

  always_comb begin
    case (cfg.beams)
      3'd2: rotations_d = 7'd18;
      3'd3: rotations_d = 7'd45;
      default: rotations_d = 7'd84;
    endcase
  end

  assign last_term = wide ? 3'd7 : 3'd3;
  assign last_row = wide ? 4'd15 : 4'd7;

  // CONTROL REGISTERS
  state_t state;
  logic [3:0] y_row;
  logic y_pol;
  logic [2:0] y_term;
  logic c_khalf;
  logic [1:0] c_klane;
  logic c_pol;
  logic [2:0] c_term;
  logic [4:1] ydl_v;
  logic [3:0] ydl_row [1:4];
  logic [4:1] ydl_pol;
  logic [2:0] ydl_term [1:4];
  logic [3:0] s0_lanes;
  logic s0_first;
  logic s0_last;
  logic s0_bcast;
  logic [1:0] s0_blane;
  logic s0_jac;
  logic [1:0] s0_bsel;
  logic [2:0] s0_cidx;
  logic [1:0] s0_cap;
  wtag_t s0_tag;
  logic [3:0] s1_lanes;
  logic s1_first;
  logic s1_last;
  logic s1_bcast;
  logic [1:0] s1_blane;
  logic s1_jac;
  logic [1:0] s1_bsel;
  logic [1:0] s1_cap;
  wtag_t s1_tag;
  wtag_t op_tag;
  wtag_t tg [1:5];
  logic [2:0] piv_round;
  logic [1:0] piv_pair;
  logic [6:0] piv_left;
  logic piv_busy;
  logic [2:0] piv_k;
  logic [2:0] pair_p;
  logic [2:0] pair_q;
  logic piv_full;
  logic [2:0] piv_p;
  logic [2:0] piv_q;
  logic ang_busy;
  logic [2:0] ang_p;
  logic [2:0] ang_q;
  logic res_pend;
  logic [2:0] res_p;
  logic [2:0] res_q;
  logic upd_active;
  logic [3:0] upd_slot;
  logic [2:0] upd_p;
  logic [2:0] upd_q;
  logic a_busy;
  logic [7:0] pend_a;
  logic [7:0] pend_v;
  logic [6:0] rot_cnt;

  // NEXT JACOBI PAIR
  // The next pair is computed over two registered cycles. A pivot read takes five cycles, so
  // the pair is ready before it is needed.
  logic [3:0] ring_lo;
  logic [3:0] ring_hi;
  logic [3:0] ring_a;
  logic [3:0] ring_b;
  logic [3:0] pair_lo;
  logic [3:0] pair_hi;
  logic [2:0] next_p;
  logic [2:0] next_q;
  logic piv_read;

  always_comb begin
    if (piv_pair == 2'd0) begin
      ring_a = 4'd0;
      ring_b = 4'd1 + {1'b0, piv_round};
    end else begin
      ring_a = 4'd1 + ring_mod({2'b00, piv_pair} + {1'b0, piv_round}, ring_len);
      ring_b = 4'd1 + ring_mod(ring_len - {2'b00, piv_pair} + {1'b0, piv_round}, ring_len);
    end
    pair_lo = (ring_a < ring_b) ? ring_a : ring_b;
    pair_hi = (ring_a < ring_b) ? ring_b : ring_a;
  end

  assign next_p = phys_index(ring_lo, beams);
  assign next_q = phys_index(ring_hi, beams);

  // JACOBI HANDSHAKES
  logic in_jac;
  logic piv_go;
  logic upd_go;
  logic ang_go;

  assign in_jac = state == ST_JAC;
  assign piv_read = piv_busy & (piv_k < 3'd3);

  // Pivot reads and updates share the lane read ports. Either one may be started in the last
  // read cycle of the other, because its own reads begin in the next cycle.
  assign piv_go = in_jac & (piv_left != 7'd0) & ~piv_busy & ~piv_full
                  & (~upd_active | (upd_slot == 4'd15))
                  & ~pend_a[pair_p] & ~pend_a[pair_q];
  assign upd_go = in_jac & res_pend & ~upd_active & ~piv_go & ~(piv_busy & (piv_k < 3'd2))
                  & ~a_busy & ~pend_v[res_p] & ~pend_v[res_q];
  // The angle unit holds c, sigma, d_p and d_q only until its next done pulse. A new angle
  // starts once the previous result has been taken by its update, and that update ends
  // before the angle latency has passed (checked below).
  assign ang_go = piv_full & ~ang_busy & (~res_pend | upd_go);
  assign jac_start = ang_go;

  // PIPELINE OCCUPANCY
  logic pipe_empty;

  always_comb begin
    pipe_empty = ~(|ydl_v) & ~(|s0_lanes) & ~(|s1_lanes) & ~(|eig_valid) & ~(|op_tag.lanes);
    for (int k = 1; k <= 5; k++) begin
      pipe_empty = pipe_empty & ~(|tg[k].lanes);
    end
  end

  // REGISTER FILE READS
  logic [3:0] rd_en_d;
  logic rd_sel_v_d;
  logic rd_half_d;
  logic [2:0] rd_col_d;
  logic rd_raw_d;

  always_comb begin
    rd_en_d = 4'd0;
    rd_sel_v_d = 1'b0;
    rd_half_d = 1'b0;
    rd_col_d = 3'd0;
    rd_raw_d = 1'b0;
    if (state == ST_C) begin
      rd_en_d[c_klane] = 1'b1;
      rd_sel_v_d = c_pol;
      rd_half_d = c_khalf;
      rd_col_d = c_term;
      rd_raw_d = 1'b1;
    end else if (upd_active) begin
      rd_en_d = lane_on;
      rd_sel_v_d = upd_slot[3];
      rd_half_d = upd_slot[2];
      rd_col_d = upd_slot[0] ? upd_q : upd_p;
    end else if (piv_read) begin
      if (piv_k == 3'd2) begin
        rd_en_d[piv_q[1:0]] = 1'b1;
        rd_half_d = piv_q[2];
        rd_col_d = piv_q;
      end else begin
        rd_en_d[piv_p[1:0]] = 1'b1;
        rd_half_d = piv_p[2];
        rd_col_d = (piv_k == 3'd0) ? piv_p : piv_q;
      end
    end
  end

  assign rf_active = state != ST_IDLE;

  // COVARIANCE REQUESTS
  assign eig_cov_rd = state == ST_Y;
  assign eig_cov_i = y_row;
  assign eig_cov_j = wide ? {y_pol, y_term} : {1'b0, y_pol, y_term[1:0]};

  // ISSUE BUNDLE
  logic [3:0] s0_lanes_d;
  logic s0_first_d;
  logic s0_last_d;
  logic s0_bcast_d;
  logic [1:0] s0_blane_d;
  logic s0_jac_d;
  logic [1:0] s0_bsel_d;
  logic [2:0] s0_cidx_d;
  logic [1:0] s0_cap_d;
  wtag_t s0_tag_d;
  logic [3:0] c_wmask;

  // lanes whose row of C lies on or above the diagonal
  always_comb begin
    if (c_pol == c_khalf) begin
      c_wmask = 4'b1111 >> (2'd3 - c_klane);
    end else begin
      c_wmask = {4{~c_pol}};
    end
  end

  always_comb begin
    s0_lanes_d = 4'd0;
    s0_first_d = 1'b0;
    s0_last_d = 1'b0;
    s0_bcast_d = 1'b0;
    s0_blane_d = 2'd0;
    s0_jac_d = 1'b0;
    s0_bsel_d = 2'd0;
    s0_cidx_d = 3'd0;
    s0_cap_d = 2'd0;
    s0_tag_d = '0;
    if (state == ST_C) begin
      s0_lanes_d = lane_on;
      s0_first_d = c_term == 3'd0;
      s0_last_d = c_term == last_term;
      s0_bcast_d = 1'b1;
      s0_blane_d = c_klane;
      s0_cidx_d = c_term;
      s0_tag_d.lanes = (c_term == last_term) ? (lane_on & c_wmask) : 4'd0;
      s0_tag_d.half = c_pol;
      s0_tag_d.col = {c_khalf, c_klane};
      s0_tag_d.mode = MODE_C;
    end else if (upd_active) begin
      s0_lanes_d = lane_on;
      s0_first_d = ~upd_slot[0];
      s0_last_d = upd_slot[0];
      s0_jac_d = 1'b1;
      s0_bsel_d = (upd_slot[1:0] == 2'b11) ? 2'd0 : upd_slot[1:0];
      s0_tag_d.lanes = upd_slot[0] ? lane_on : 4'd0;
      s0_tag_d.sel_v = upd_slot[3];
      s0_tag_d.half = upd_slot[2];
      s0_tag_d.col = upd_slot[1] ? upd_q : upd_p;
      s0_tag_d.mode = MODE_J;
      s0_tag_d.p = upd_p;
      s0_tag_d.q = upd_q;
      s0_tag_d.last_a = upd_slot == 4'd7;
      s0_tag_d.last_v = upd_slot == 4'd15;
    end else if (piv_read) begin
      s0_cap_d = piv_k[1:0] + 2'd1;
      s0_blane_d = (piv_k == 3'd2) ? piv_q[1:0] : piv_p[1:0];
    end
  end

  // OPERAND STAGE
  logic y_take;
  logic [3:0] op_lanes;
  logic [2:0] pre_cidx;
  wtag_t op_tag_d;
  logic op_first_d;
  logic op_last_d;
  logic [35:0] jac_b;
  logic [17:0] sigma_re;
  logic [17:0] sigma_im;

  assign y_take = ydl_v[4];
  assign op_lanes = y_take ? lane_on : s1_lanes;
  assign pre_cidx = ydl_v[3] ? ydl_term[3] : s0_cidx;
  assign op_first_d = y_take ? (ydl_term[4] == 3'd0) : s1_first;
  assign op_last_d = y_take ? (ydl_term[4] == last_term) : s1_last;
  assign sigma_re = jac_sigma[17:0];
  assign sigma_im = jac_sigma[35:18];

  always_comb begin
    case (s1_bsel)
      2'd1: jac_b = {neg18(sigma_im), sigma_re};
      2'd2: jac_b = {neg18(sigma_im), neg18(sigma_re)};
      default: jac_b = {18'd0, jac_cos};
    endcase
  end

  always_comb begin
    op_tag_d = s1_tag;
    if (y_take) begin
      op_tag_d = '0;
      op_tag_d.lanes = (ydl_term[4] == last_term) ? lane_on : 4'd0;
      op_tag_d.sel_v = wide ? ydl_row[4][3] : ydl_row[4][2];
      op_tag_d.half = ydl_pol[4];
      op_tag_d.col = wide ? ydl_row[4][2:0] : {1'b0, ydl_row[4][1:0]};
      op_tag_d.mode = MODE_Y;
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_op
    logic [31:0] coef;
    logic [17:0] coef_re;
    logic [17:0] coef_im;
    logic [47:0] a_d;
    logic [35:0] b_d;
    logic coef_clk;
    logic op_clk;
    logic [47:0] a_q;
    logic [35:0] b_q;

    // coefficient chosen a cycle ahead of its operand
    ocsi_icg u_icg_coef (.clk(clk), .enable(ydl_v[3] | s0_lanes[l]), .test_enable(scan_en), .gated_clk(coef_clk));

    always_ff @(posedge coef_clk) begin
      coef <= sel_coef[l][pre_cidx];
    end

    assign coef_re = {{2{coef[15]}}, coef[15:0]};
    assign coef_im = {{2{coef[31]}}, coef[31:16]};

    always_comb begin
      if (y_take) begin
        a_d = {{6{cov_rd_data[35]}}, cov_rd_data[35:18], {6{cov_rd_data[17]}}, cov_rd_data[17:0]};
        b_d = {coef_im, coef_re};
      end else begin
        a_d = s1_bcast ? rf_rd_data[s1_blane] : rf_rd_data[l];
        b_d = s1_jac ? jac_b : {neg18(coef_im), coef_re};
      end
    end

    ocsi_icg u_icg_op (.clk(clk), .enable(op_lanes[l]), .test_enable(scan_en), .gated_clk(op_clk));

    always_ff @(posedge op_clk) begin
      a_q <= a_d;
      b_q <= b_d;
    end

    assign eig_a[l] = a_q;
    assign eig_b[l] = b_q;
  end

  // PIVOT REGISTERS
  logic dp_clk;
  logic dq_clk;
  logic z_clk;
  logic [47:0] piv_word;

  assign piv_word = rf_rd_data[s1_blane];

  ocsi_icg u_icg_dp (.clk(clk), .enable(s1_cap == 2'd1), .test_enable(scan_en), .gated_clk(dp_clk));
  ocsi_icg u_icg_z (.clk(clk), .enable(s1_cap == 2'd2), .test_enable(scan_en), .gated_clk(z_clk));
  ocsi_icg u_icg_dq (.clk(clk), .enable(s1_cap == 2'd3), .test_enable(scan_en), .gated_clk(dq_clk));

  always_ff @(posedge dp_clk) begin
    jac_diag_p <= piv_word[23:0];
  end

  always_ff @(posedge z_clk) begin
    jac_pivot <= piv_word;
  end

  always_ff @(posedge dq_clk) begin
    jac_diag_q <= piv_word[23:0];
  end

  // WRITE STAGE
  // The data select of each lane is decoded from the tag a cycle before the result arrives.
  localparam logic [2:0] WSEL_RESULT = 3'd0;
  localparam logic [2:0] WSEL_REAL = 3'd1;
  localparam logic [2:0] WSEL_DIAG_P = 3'd2;
  localparam logic [2:0] WSEL_DIAG_Q = 3'd3;
  localparam logic [2:0] WSEL_ZERO = 3'd4;
  localparam logic [2:0] WSEL_UNIT = 3'd5;

  wtag_t wb;
  logic [3:0][2:0] wsel_d;
  logic [3:0][2:0] wsel;
  logic v_clear;
  logic v_diag;

  assign wb = tg[5];
  assign rf_wr_en = wb.lanes;
  assign rf_wr_sel_v = wb.sel_v;
  assign rf_wr_half = wb.half;
  assign rf_wr_col = wb.col;
  assign rf_wr_track = wb.mode != MODE_Y;
  assign rf_wr_v_clear = v_clear;
  assign rf_wr_v_diag = v_diag;

  for (genvar l = 0; l < 4; l++) begin : g_wr
    logic [2:0] row;
    logic pivot_row;

    assign row = {tg[4].half, 2'(l)};
    assign pivot_row = (tg[4].mode == MODE_J) & ~tg[4].sel_v & ((row == tg[4].p) | (row == tg[4].q));

    always_comb begin
      if ((state == ST_C_DRAIN) & pipe_empty) begin
        wsel_d[l] = WSEL_ZERO;
      end else if (v_clear) begin
        wsel_d[l] = WSEL_UNIT;
      end else if (pivot_row & (row == tg[4].col)) begin
        wsel_d[l] = (row == tg[4].p) ? WSEL_DIAG_P : WSEL_DIAG_Q;
      end else if (pivot_row) begin
        wsel_d[l] = WSEL_ZERO;
      end else if ((tg[4].mode == MODE_C) & (row == tg[4].col)) begin
        wsel_d[l] = WSEL_REAL;
      end else begin
        wsel_d[l] = WSEL_RESULT;
      end
    end

    always_comb begin
      case (wsel[l])
        WSEL_REAL: rf_wr_data[l] = {28'd0, lane_result[l][27:0]};
        WSEL_DIAG_P: rf_wr_data[l] = {28'd0, {4{jac_diag_p_out[23]}}, jac_diag_p_out};
        WSEL_DIAG_Q: rf_wr_data[l] = {28'd0, {4{jac_diag_q_out[23]}}, jac_diag_q_out};
        WSEL_ZERO: rf_wr_data[l] = 56'd0;
        WSEL_UNIT: rf_wr_data[l] = {28'd0, 28'h0400000};
        default: rf_wr_data[l] = lane_result[l];
      endcase
    end
  end

  // CONTROL
  logic ctl_en;
  logic ctl_clk;
  logic y_end;
  logic c_end;

  assign ctl_en = rst | eig_start | eig_done | (state != ST_IDLE);
  assign y_end = (y_term == last_term) & y_pol & (y_row == last_row);
  assign c_end = (c_term == last_term) & c_pol & (c_klane == 2'(beams - 3'd1)) & c_khalf;

  ocsi_icg u_icg_ctl (.clk(clk), .enable(ctl_en), .test_enable(scan_en), .gated_clk(ctl_clk));

  always_ff @(posedge ctl_clk) begin
    if (rst) begin
      state <= ST_IDLE;
      eig_done <= 1'b0;
      wide <= 1'b1;
      beams <= 3'd4;
      lane_on <= 4'hf;
      ring_len <= 4'd7;
      rotations <= 7'd84;
      y_row <= 4'd0;
      y_pol <= 1'b0;
      y_term <= 3'd0;
      c_khalf <= 1'b0;
      c_klane <= 2'd0;
      c_pol <= 1'b0;
      c_term <= 3'd0;
      ydl_v <= '0;
      rf_rd_en <= 4'd0;
      s0_lanes <= 4'd0;
      s0_cap <= 2'd0;
      s0_tag <= '0;
      s1_lanes <= 4'd0;
      s1_cap <= 2'd0;
      s1_tag <= '0;
      wsel <= '0;
      v_clear <= 1'b0;
      v_diag <= 1'b0;
      op_tag <= '0;
      for (int k = 1; k <= 5; k++) begin
        tg[k] <= '0;
      end
      eig_valid <= 4'd0;
      eig_first <= 1'b0;
      eig_last <= 1'b0;
      eig_shift <= 5'd14;
      piv_round <= 3'd0;
      piv_pair <= 2'd0;
      piv_left <= 7'd0;
      piv_busy <= 1'b0;
      piv_k <= 3'd0;
      piv_full <= 1'b0;
      ang_busy <= 1'b0;
      res_pend <= 1'b0;
      upd_active <= 1'b0;
      upd_slot <= 4'd0;
      a_busy <= 1'b0;
      pend_a <= 8'd0;
      pend_v <= 8'd0;
      rot_cnt <= 7'd0;
    end else begin
      eig_done <= 1'b0;

      // phase sequence
      case (state)
        ST_IDLE: begin
          if (eig_start) begin
            state <= ST_Y;
            wide <= ~cfg.layout[1];
            beams <= cfg.beams;
            lane_on <= lane_on_d;
            ring_len <= {cfg.beams, 1'b0} - 4'd1;
            rotations <= rotations_d;
            y_row <= 4'd0;
            y_pol <= 1'b0;
            y_term <= 3'd0;
            c_khalf <= 1'b0;
            c_klane <= 2'd0;
            c_pol <= 1'b0;
            c_term <= 3'd0;
            piv_round <= 3'd0;
            piv_pair <= 2'd0;
            piv_left <= rotations_d;
            rot_cnt <= 7'd0;
          end
        end
        ST_Y: begin
          y_term <= (y_term == last_term) ? 3'd0 : y_term + 3'd1;
          if (y_term == last_term) begin
            y_pol <= ~y_pol;
            if (y_pol) begin
              y_row <= y_row + 4'd1;
            end
          end
          if (y_end) begin
            state <= ST_Y_DRAIN;
          end
        end
        ST_Y_DRAIN: begin
          if (pipe_empty) begin
            state <= ST_C;
          end
        end
        ST_C: begin
          c_term <= (c_term == last_term) ? 3'd0 : c_term + 3'd1;
          if (c_term == last_term) begin
            c_pol <= ~c_pol;
            if (c_pol) begin
              if (c_klane == 2'(beams - 3'd1)) begin
                c_klane <= 2'd0;
                c_khalf <= ~c_khalf;
              end else begin
                c_klane <= c_klane + 2'd1;
              end
            end
          end
          if (c_end) begin
            state <= ST_C_DRAIN;
          end
        end
        ST_C_DRAIN: begin
          if (pipe_empty) begin
            state <= ST_JAC;
          end
        end
        ST_JAC: begin
          if (wb.last_v & (rot_cnt == rotations - 7'd1)) begin
            state <= ST_IDLE;
            eig_done <= 1'b1;
          end
        end
        default: begin
          state <= ST_IDLE;
        end
      endcase

      // covariance pipeline
      ydl_v[1] <= state == ST_Y;
      ydl_row[1] <= y_row;
      ydl_pol[1] <= y_pol;
      ydl_term[1] <= y_term;
      for (int k = 2; k <= 4; k++) begin
        ydl_v[k] <= ydl_v[k - 1];
        ydl_row[k] <= ydl_row[k - 1];
        ydl_pol[k] <= ydl_pol[k - 1];
        ydl_term[k] <= ydl_term[k - 1];
      end

      // register file pipeline
      rf_rd_en <= rd_en_d;
      rf_rd_sel_v <= rd_sel_v_d;
      rf_rd_half <= rd_half_d;
      rf_rd_col <= rd_col_d;
      rf_rd_raw <= rd_raw_d;
      s0_lanes <= s0_lanes_d;
      s0_first <= s0_first_d;
      s0_last <= s0_last_d;
      s0_bcast <= s0_bcast_d;
      s0_blane <= s0_blane_d;
      s0_jac <= s0_jac_d;
      s0_bsel <= s0_bsel_d;
      s0_cidx <= s0_cidx_d;
      s0_cap <= s0_cap_d;
      s0_tag <= s0_tag_d;
      s1_lanes <= s0_lanes;
      s1_first <= s0_first;
      s1_last <= s0_last;
      s1_bcast <= s0_bcast;
      s1_blane <= s0_blane;
      s1_jac <= s0_jac;
      s1_bsel <= s0_bsel;
      s1_cap <= s0_cap;
      s1_tag <= s0_tag;

      // write selects and the identity load of V
      wsel <= wsel_d;
      v_clear <= (state == ST_C_DRAIN) & pipe_empty;
      v_diag <= v_clear;

      // operand stage and result tags
      eig_valid <= op_lanes;
      if (|op_lanes) begin
        eig_first <= op_first_d;
        eig_last <= op_last_d;
        eig_shift <= (~y_take & s1_jac) ? 5'd16 : 5'd14;
      end
      op_tag <= (|op_lanes) ? op_tag_d : '0;
      tg[1] <= op_tag;
      for (int k = 2; k <= 5; k++) begin
        tg[k] <= tg[k - 1];
      end

      // pivot reads
      ring_lo <= pair_lo;
      ring_hi <= pair_hi;
      pair_p <= next_p;
      pair_q <= next_q;
      if (piv_go) begin
        piv_busy <= 1'b1;
        piv_k <= 3'd0;
        piv_p <= pair_p;
        piv_q <= pair_q;
        piv_left <= piv_left - 7'd1;
        if (piv_pair == 2'(beams - 3'd1)) begin
          piv_pair <= 2'd0;
          piv_round <= (piv_round == 3'(ring_len - 4'd1)) ? 3'd0 : piv_round + 3'd1;
        end else begin
          piv_pair <= piv_pair + 2'd1;
        end
      end else if (piv_busy) begin
        piv_k <= piv_k + 3'd1;
        if (piv_k == 3'd4) begin
          piv_busy <= 1'b0;
        end
      end
      if (s1_cap == 2'd3) begin
        piv_full <= 1'b1;
      end else if (ang_go) begin
        piv_full <= 1'b0;
      end

      // angle unit
      if (ang_go) begin
        ang_busy <= 1'b1;
        ang_p <= piv_p;
        ang_q <= piv_q;
      end else if (jac_done) begin
        ang_busy <= 1'b0;
      end
      if (jac_done) begin
        res_pend <= 1'b1;
        res_p <= ang_p;
        res_q <= ang_q;
      end else if (upd_go) begin
        res_pend <= 1'b0;
      end

      // rotation updates
      if (upd_go) begin
        upd_active <= 1'b1;
        upd_slot <= 4'd0;
        upd_p <= res_p;
        upd_q <= res_q;
      end else if (upd_active) begin
        upd_slot <= upd_slot + 4'd1;
        if (upd_slot == 4'd15) begin
          upd_active <= 1'b0;
        end
      end

      // pending writes, pivots from their read until the A part of their update is written
      for (int k = 0; k < 8; k++) begin
        if (piv_go & ((pair_p == 3'(k)) | (pair_q == 3'(k)))) begin
          pend_a[k] <= 1'b1;
        end else if (wb.last_a & ((wb.p == 3'(k)) | (wb.q == 3'(k)))) begin
          pend_a[k] <= 1'b0;
        end
        if (upd_go & ((res_p == 3'(k)) | (res_q == 3'(k)))) begin
          pend_v[k] <= 1'b1;
        end else if (wb.last_v & ((wb.p == 3'(k)) | (wb.q == 3'(k)))) begin
          pend_v[k] <= 1'b0;
        end
      end
      if (upd_go) begin
        a_busy <= 1'b1;
      end else if (wb.last_a) begin
        a_busy <= 1'b0;
      end
      if (wb.last_v) begin
        rot_cnt <= rot_cnt + 7'd1;
      end
    end
  end

  // CHECKS
  // A pivot read may only see entries that no started rotation still has to write.
  logic piv_hazard;

  always_comb begin
    piv_hazard = 1'b0;
    if (ang_busy & touches(piv_p, piv_q, ang_p, ang_q)) begin
      piv_hazard = 1'b1;
    end
    if (res_pend & touches(piv_p, piv_q, res_p, res_q)) begin
      piv_hazard = 1'b1;
    end
    if (upd_active & touches(piv_p, piv_q, upd_p, upd_q)) begin
      piv_hazard = 1'b1;
    end
    if ((s0_tag.mode == MODE_J) & ~s0_tag.sel_v & (|s0_tag.lanes) & touches(piv_p, piv_q, s0_tag.p, s0_tag.q)) begin
      piv_hazard = 1'b1;
    end
    if ((s1_tag.mode == MODE_J) & ~s1_tag.sel_v & (|s1_tag.lanes) & touches(piv_p, piv_q, s1_tag.p, s1_tag.q)) begin
      piv_hazard = 1'b1;
    end
    if ((op_tag.mode == MODE_J) & ~op_tag.sel_v & (|op_tag.lanes) & touches(piv_p, piv_q, op_tag.p, op_tag.q)) begin
      piv_hazard = 1'b1;
    end
    for (int k = 1; k <= 5; k++) begin
      if ((tg[k].mode == MODE_J) & ~tg[k].sel_v & (|tg[k].lanes) & touches(piv_p, piv_q, tg[k].p, tg[k].q)) begin
        piv_hazard = 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      a_pivot_hazard: assert (!(piv_read & piv_hazard));
      a_start_idle: assert (!(eig_start & (state != ST_IDLE)));
      a_angle_result: assert (!(jac_done & (!ang_busy | res_pend | upd_active | a_busy
                                            | ((|s0_lanes) & s0_jac) | ((|s1_lanes) & s1_jac))));
      a_lane_result: assert ((wb.lanes & ~lane_result_valid) == 4'd0);
      a_sigma_range: assert (!((|s1_lanes) & s1_jac & (s1_bsel != 2'd0)
                               & ((sigma_re == 18'h20000) | (sigma_im == 18'h20000))));
    end
  end

endmodule
