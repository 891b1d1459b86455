// Eigen engine: projection onto the chosen beams and three cyclic Jacobi sweeps through the lanes.
module ocsi_eigen #(
  parameter int LANES = 4,
  localparam int GROUP_W = (LANES == 4) ? 1 : 2
) (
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
  output logic [LANES-1:0]       eig_valid,
  output logic                   eig_first,
  output logic                   eig_last,
  output logic [4:0]             eig_shift,
  output logic [LANES-1:0][47:0] eig_a,
  output logic [LANES-1:0][35:0] eig_b,
  input  logic [LANES-1:0]       lane_result_valid,
  input  logic [LANES-1:0][55:0] lane_result,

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
  output logic [LANES-1:0]       rf_rd_en,
  output logic                   rf_rd_sel_v,
  output logic [GROUP_W-1:0]     rf_rd_group,
  output logic [2:0]             rf_rd_col,
  output logic                   rf_rd_raw,
  input  logic [LANES-1:0][47:0] rf_rd_data,
  output logic [LANES-1:0]       rf_wr_en,
  output logic                   rf_wr_sel_v,
  output logic [GROUP_W-1:0]     rf_wr_group,
  output logic [2:0]             rf_wr_col,
  output logic                   rf_wr_track,
  output logic [LANES-1:0][55:0] rf_wr_data,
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
    logic [LANES-1:0]   lanes;
    logic               sel_v;
    logic [GROUP_W-1:0] group;
    logic [2:0]         col;
    logic [1:0] mode;
    logic [2:0] p;
    logic [2:0] q;
    logic       last_a;
    logic       last_v;
  } wtag_t;

  // Beam l of polarization t is kept in row and column ocsi_pkg::beam_row(LANES, t, l). Its
  // lane is the row mod LANES, so at four lanes lane l holds beam l of both polarizations. At
  // three lanes and L = 4 the projection takes a second pass for beam 3, which lies on lane t.
  // The projection stores Y[i][k] transposed, in row k and column i mod N, of A for the first
  // polarization and of V for the second.
  localparam int GROUPS = (LANES == 4) ? 2 : 3;
  localparam bit TWO_PASSES = LANES < 4;
  localparam bit KEEP_ROTATION = LANES < 4;

  function automatic logic [2:0] phys_index(input logic [3:0] k, input logic [2:0] l);
    return ocsi_pkg::matrix_row(LANES, k, l);
  endfunction

  // beam of a lane in a projection pass, and whether the lane has one
  function automatic logic [1:0] pass_beam(input int lane, input logic pass);
    return pass ? 2'(LANES) : 2'(lane);
  endfunction

  function automatic logic pass_lane(input int lane, input logic pass, input logic pol, input logic [2:0] l);
    logic [2:0] row;
    row = ocsi_pkg::beam_row(LANES, pol, pass_beam(lane, pass));
    return ({1'b0, pass_beam(lane, pass)} < l) & (ocsi_pkg::row_lane(LANES, row) == 2'(lane));
  endfunction

  function automatic logic [GROUP_W-1:0] pass_group(input logic pass, input logic pol);
    return GROUP_W'(ocsi_pkg::row_group(LANES, ocsi_pkg::beam_row(LANES, pol, pass_beam(0, pass))));
  endfunction

  // whether a row holds a beam, for the rotation updates
  function automatic logic row_used(input int row, input logic [2:0] l);
    logic used;
    used = 1'b0;
    for (int pol = 0; pol < 2; pol++) begin
      for (int beam = 0; beam < 4; beam++) begin
        if ((int'(ocsi_pkg::beam_row(LANES, 1'(pol), 2'(beam))) == row) & (3'(beam) < l)) begin
          used = 1'b1;
        end
      end
    end
    return used;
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
  logic [2:0] last_term;
  logic [3:0] last_row;
  logic [3:0] ring_len;
  logic [6:0] rotations;
  logic [6:0] rotations_d;
  logic [GROUPS-1:0][LANES-1:0] group_lanes;
  logic [GROUP_W-1:0] last_group;
  logic last_pass;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      if (LANES * g + l < 8) begin : g_row
        assign group_lanes[g][l] = row_used(LANES * g + l, beams);
      end else begin : g_none
        assign group_lanes[g][l] = 1'b0;
      end
    end
  end

  assign last_group = (|group_lanes[GROUPS-1]) ? GROUP_W'(GROUPS - 1) : GROUP_W'(GROUPS - 2);
  assign last_pass = TWO_PASSES & (beams > 3'(LANES));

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
  logic y_pass;
  logic [2:0] y_term;
  logic c_khalf;
  logic [1:0] c_klane;
  logic c_pol;
  logic c_pass;
  logic [2:0] c_term;
  logic [4:1] ydl_v;
  logic [3:0] ydl_row [1:4];
  logic [4:1] ydl_pol;
  logic [4:1] ydl_pass;
  logic [2:0] ydl_term [1:4];
  logic [LANES-1:0] s0_lanes;
  logic s0_first;
  logic s0_last;
  logic s0_bcast;
  logic [1:0] s0_blane;
  logic s0_jac;
  logic [1:0] s0_bsel;
  logic [2:0] s0_cidx;
  logic s0_pass;
  logic [1:0] s0_cap;
  wtag_t s0_tag;
  logic [LANES-1:0] s1_lanes;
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
  logic upd_sel_v;
  logic [GROUP_W-1:0] upd_group;
  logic [1:0] upd_step;       // output column, then term
  logic upd_a_end;
  logic upd_end;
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
  assign upd_a_end = ~upd_sel_v & (upd_group == last_group) & (upd_step == 2'd3);
  assign upd_end = upd_sel_v & (upd_group == last_group) & (upd_step == 2'd3);
  assign piv_go = in_jac & (piv_left != 7'd0) & ~piv_busy & ~piv_full
                  & (~upd_active | upd_end)
                  & ~pend_a[pair_p] & ~pend_a[pair_q];
  assign upd_go = in_jac & res_pend & ~upd_active & ~piv_go & ~(piv_busy & (piv_k < 3'd2))
                  & ~a_busy & ~pend_v[res_p] & ~pend_v[res_q];
  // The angle unit holds c, sigma, d_p and d_q only until its next done pulse. A new angle
  // starts once the previous result has been taken by its update. At four lanes that update
  // ends before the angle latency has passed. At three lanes an update of three groups reads
  // c and sigma for 24 cycles, so it keeps its own copy of them, and only its diagonal writes
  // must end in time (checked below).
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
  logic [LANES-1:0] rd_en_d;
  logic rd_sel_v_d;
  logic [GROUP_W-1:0] rd_group_d;
  logic [2:0] rd_col_d;
  logic rd_raw_d;
  logic [2:0] c_row;
  logic [2:0] piv_row;

  // row of C's column k, and the row whose pivot entry is read
  assign c_row = ocsi_pkg::beam_row(LANES, c_khalf, c_klane);
  assign piv_row = (piv_k == 3'd2) ? piv_q : piv_p;

  always_comb begin
    rd_en_d = '0;
    rd_sel_v_d = 1'b0;
    rd_group_d = '0;
    rd_col_d = 3'd0;
    rd_raw_d = 1'b0;
    if (state == ST_C) begin
      rd_en_d[ocsi_pkg::row_lane(LANES, c_row)] = 1'b1;
      rd_sel_v_d = c_pol;
      rd_group_d = GROUP_W'(ocsi_pkg::row_group(LANES, c_row));
      rd_col_d = c_term;
      rd_raw_d = 1'b1;
    end else if (upd_active) begin
      // upd_group starts at 0 and wraps to 0 after last_group, at most GROUPS - 1, and beams,
      // which sets last_group, loads only at eig_start while no update runs.
      rd_en_d = group_lanes[upd_group];
      rd_sel_v_d = upd_sel_v;
      rd_group_d = upd_group;
      rd_col_d = upd_step[0] ? upd_q : upd_p;
    end else if (piv_read) begin
      rd_en_d[ocsi_pkg::row_lane(LANES, piv_row)] = 1'b1;
      rd_group_d = GROUP_W'(ocsi_pkg::row_group(LANES, piv_row));
      rd_col_d = (piv_k == 3'd0) ? piv_p : piv_q;
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (!rst) begin
      a_upd_group_range: assert (int'(upd_group) < GROUPS)
        else $error("rotation update reads the lanes of group %0d of %0d", upd_group, GROUPS);
    end
  end
`endif

  assign rf_active = state != ST_IDLE;

  // COVARIANCE REQUESTS
  assign eig_cov_rd = state == ST_Y;
  assign eig_cov_i = y_row;
  assign eig_cov_j = wide ? {y_pol, y_term} : {1'b0, y_pol, y_term[1:0]};

  // ISSUE BUNDLE
  logic [LANES-1:0] s0_lanes_d;
  logic s0_first_d;
  logic s0_last_d;
  logic s0_bcast_d;
  logic [1:0] s0_blane_d;
  logic s0_jac_d;
  logic [1:0] s0_bsel_d;
  logic [2:0] s0_cidx_d;
  logic [1:0] s0_cap_d;
  wtag_t s0_tag_d;
  logic [LANES-1:0] c_lanes;
  logic [LANES-1:0] c_wmask;
  logic [LANES-1:0] y_lanes;

  // lanes of a pass, and of those the lanes whose row of C lies on or above the diagonal
  for (genvar l = 0; l < LANES; l++) begin : g_mask
    logic [1:0] c_beam;

    assign c_beam = pass_beam(l, c_pass);
    assign c_lanes[l] = pass_lane(l, c_pass, c_pol, beams);
    assign c_wmask[l] = (c_pol == c_khalf) ? (c_beam <= c_klane) : ~c_pol;
    assign y_lanes[l] = pass_lane(l, ydl_pass[4], ydl_pol[4], beams);
  end

  always_comb begin
    s0_lanes_d = '0;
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
      s0_lanes_d = c_lanes;
      s0_first_d = c_term == 3'd0;
      s0_last_d = c_term == last_term;
      s0_bcast_d = 1'b1;
      s0_blane_d = ocsi_pkg::row_lane(LANES, c_row);
      s0_cidx_d = c_term;
      s0_tag_d.lanes = (c_term == last_term) ? (c_lanes & c_wmask) : '0;
      s0_tag_d.group = pass_group(c_pass, c_pol);
      s0_tag_d.col = c_row;
      s0_tag_d.mode = MODE_C;
    end else if (upd_active) begin
      s0_lanes_d = group_lanes[upd_group];
      s0_first_d = ~upd_step[0];
      s0_last_d = upd_step[0];
      s0_jac_d = 1'b1;
      s0_bsel_d = (upd_step == 2'b11) ? 2'd0 : upd_step;
      s0_tag_d.lanes = upd_step[0] ? group_lanes[upd_group] : '0;
      s0_tag_d.sel_v = upd_sel_v;
      s0_tag_d.group = upd_group;
      s0_tag_d.col = upd_step[1] ? upd_q : upd_p;
      s0_tag_d.mode = MODE_J;
      s0_tag_d.p = upd_p;
      s0_tag_d.q = upd_q;
      s0_tag_d.last_a = upd_a_end;
      s0_tag_d.last_v = upd_end;
    end else if (piv_read) begin
      s0_cap_d = piv_k[1:0] + 2'd1;
      s0_blane_d = ocsi_pkg::row_lane(LANES, piv_row);
    end
  end

  // OPERAND STAGE
  logic y_take;
  logic [LANES-1:0] op_lanes;
  logic [2:0] pre_cidx;
  logic pre_pass;
  wtag_t op_tag_d;
  logic op_first_d;
  logic op_last_d;
  logic [35:0] jac_b;
  logic [17:0] sigma_re;
  logic [17:0] sigma_im;

  assign y_take = ydl_v[4];
  assign op_lanes = y_take ? y_lanes : s1_lanes;
  assign pre_cidx = ydl_v[3] ? ydl_term[3] : s0_cidx;
  assign pre_pass = ydl_v[3] ? ydl_pass[3] : s0_pass;
  assign op_first_d = y_take ? (ydl_term[4] == 3'd0) : s1_first;
  assign op_last_d = y_take ? (ydl_term[4] == last_term) : s1_last;
  logic [17:0] rot_cos;

  if (KEEP_ROTATION) begin : g_rotation_copy
    logic copy_clk;
    logic [17:0] cos_copy;
    logic [35:0] sigma_copy;

    ocsi_icg u_icg_copy (.clk(clk), .enable(upd_go), .test_enable(scan_en), .gated_clk(copy_clk));

    always_ff @(posedge copy_clk) begin
      cos_copy <= jac_cos;
      sigma_copy <= jac_sigma;
    end

    assign rot_cos = cos_copy;
    assign sigma_re = sigma_copy[17:0];
    assign sigma_im = sigma_copy[35:18];
  end else begin : g_rotation_direct
    assign rot_cos = jac_cos;
    assign sigma_re = jac_sigma[17:0];
    assign sigma_im = jac_sigma[35:18];
  end

  always_comb begin
    case (s1_bsel)
      2'd1: jac_b = {neg18(sigma_im), sigma_re};
      2'd2: jac_b = {neg18(sigma_im), neg18(sigma_re)};
      default: jac_b = {18'd0, rot_cos};
    endcase
  end

  always_comb begin
    op_tag_d = s1_tag;
    if (y_take) begin
      op_tag_d = '0;
      op_tag_d.lanes = (ydl_term[4] == last_term) ? y_lanes : '0;
      op_tag_d.sel_v = wide ? ydl_row[4][3] : ydl_row[4][2];
      op_tag_d.group = pass_group(ydl_pass[4], ydl_pol[4]);
      op_tag_d.col = wide ? ydl_row[4][2:0] : {1'b0, ydl_row[4][1:0]};
      op_tag_d.mode = MODE_Y;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_op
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
      coef <= sel_coef[pass_beam(l, pre_pass)][pre_cidx];
    end

    assign coef_re = {{2{coef[15]}}, coef[15:0]};
    assign coef_im = {{2{coef[31]}}, coef[31:16]};

    always_comb begin
      if (y_take) begin
        a_d = {{6{cov_rd_data[35]}}, cov_rd_data[35:18], {6{cov_rd_data[17]}}, cov_rd_data[17:0]};
        b_d = {coef_im, coef_re};
      end else begin
        // s1_blane is 0 or a row number modulo LANES, so it names a lane below LANES.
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

  // s1_blane has no reset, so it is checked in the cycles that use it.
`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (!rst) begin
      if ((s1_cap != 2'd0) || (s1_bcast && (|s1_lanes))) begin
        a_blane_range: assert (int'(s1_blane) < LANES)
          else $error("broadcast or pivot read from lane %0d of %0d", s1_blane, LANES);
      end
    end
  end
`endif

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
  logic [LANES-1:0][2:0] wsel_d;
  logic [LANES-1:0][2:0] wsel;
  logic v_clear;
  logic v_diag;

  assign wb = tg[5];
  assign rf_wr_en = wb.lanes;
  assign rf_wr_sel_v = wb.sel_v;
  assign rf_wr_group = wb.group;
  assign rf_wr_col = wb.col;
  assign rf_wr_track = wb.mode != MODE_Y;
  assign rf_wr_v_clear = v_clear;
  assign rf_wr_v_diag = v_diag;

  for (genvar l = 0; l < LANES; l++) begin : g_wr
    logic [2:0] row;
    logic pivot_row;

    assign row = 3'(LANES * int'(tg[4].group) + l);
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
  logic y_pass_end;
  logic c_pass_end;

  assign y_pass_end = y_pass == last_pass;
  assign c_pass_end = c_pass == last_pass;
  assign y_end = (y_term == last_term) & y_pass_end & y_pol & (y_row == last_row);
  assign c_end = (c_term == last_term) & c_pass_end & c_pol & (c_klane == 2'(beams - 3'd1)) & c_khalf;

  ocsi_icg u_icg_ctl (.clk(clk), .enable(ctl_en), .test_enable(scan_en), .gated_clk(ctl_clk));

  always_ff @(posedge ctl_clk) begin
    if (rst) begin
      state <= ST_IDLE;
      eig_done <= 1'b0;
      wide <= 1'b1;
      beams <= 3'd4;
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
      rf_rd_en <= '0;
      s0_lanes <= '0;
      s0_cap <= 2'd0;
      s0_tag <= '0;
      s1_lanes <= '0;
      s1_cap <= 2'd0;
      s1_tag <= '0;
      wsel <= '0;
      v_clear <= 1'b0;
      v_diag <= 1'b0;
      op_tag <= '0;
      for (int k = 1; k <= 5; k++) begin
        tg[k] <= '0;
      end
      eig_valid <= '0;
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
      upd_sel_v <= 1'b0;
      upd_group <= '0;
      upd_step <= 2'd0;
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
          if ((y_term == last_term) & y_pass_end) begin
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
          if ((c_term == last_term) & c_pass_end) begin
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
      rf_rd_group <= rd_group_d;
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
      // two terms for each of the two output columns, group by group, A and then V
      if (upd_go) begin
        upd_active <= 1'b1;
        upd_sel_v <= 1'b0;
        upd_group <= '0;
        upd_step <= 2'd0;
        upd_p <= res_p;
        upd_q <= res_q;
      end else if (upd_active) begin
        upd_step <= upd_step + 2'd1;
        if (upd_step == 2'd3) begin
          upd_group <= (upd_group == last_group) ? '0 : upd_group + 1'b1;
          if (upd_group == last_group) begin
            upd_sel_v <= ~upd_sel_v;
          end
        end
        if (upd_end) begin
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

  // PROJECTION PASSES
  if (TWO_PASSES) begin : g_passes
    logic pass_clk;

    ocsi_icg u_icg_pass (.clk(clk), .enable(ctl_en), .test_enable(scan_en), .gated_clk(pass_clk));

    always_ff @(posedge pass_clk) begin
      if (rst) begin
        y_pass <= 1'b0;
        c_pass <= 1'b0;
        ydl_pass <= '0;
        s0_pass <= 1'b0;
      end else begin
        if (state == ST_IDLE) begin
          y_pass <= 1'b0;
          c_pass <= 1'b0;
        end
        if ((state == ST_Y) & (y_term == last_term)) begin
          y_pass <= ~y_pass_end;
        end
        if ((state == ST_C) & (c_term == last_term)) begin
          c_pass <= ~c_pass_end;
        end
        ydl_pass <= {ydl_pass[3:1], y_pass};
        s0_pass <= c_pass;
      end
    end
  end else begin : g_one_pass
    assign y_pass = 1'b0;
    assign c_pass = 1'b0;
    assign ydl_pass = '0;
    assign s0_pass = 1'b0;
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

  // An update that reads c and sigma from the angle unit must have formed its last operands.
  logic angle_in_use;

  assign angle_in_use = !KEEP_ROTATION & (upd_active | ((|s0_lanes) & s0_jac) | ((|s1_lanes) & s1_jac));

  always @(posedge clk) begin
    if (!rst) begin
      a_pivot_hazard: assert (!(piv_read & piv_hazard));
      a_start_idle: assert (!(eig_start & (state != ST_IDLE)));
      a_angle_result: assert (!(jac_done & (!ang_busy | res_pend | a_busy | angle_in_use)));
      a_lane_result: assert ((wb.lanes & ~lane_result_valid) == '0);
      a_sigma_range: assert (!((|s1_lanes) & s1_jac & (s1_bsel != 2'd0)
                               & ((sigma_re == 18'h20000) | (sigma_im == 18'h20000))));
    end
  end

`ifndef SYNTHESIS
  // ORDER OF REGISTER-FILE WRITES AND READS
  // From its start until each write lands, an update has A[k][p] and A[k][q] to write for every
  // row k in use. A read may return either copy of a Hermitian pair, so both copies share one
  // flag. The latest update and the one before it can both have an entry to write, and the older
  // write lands first, so each parity of the update count keeps its own flags. C overwrites Y in
  // the A area, and a read of Y for a kept column of C must not find an entry that C has written.
  function automatic int pair_index(input int row, input int col);
    return (row < col) ? 8 * row + col : 8 * col + row;
  endfunction

  logic upd_parity;                  // parity of the latest update started
  logic [1:0][63:0] a_unwritten;     // entries still to write, by update parity
  logic [63:0] c_stored;             // stored A entries that hold C, 8 row + column
  logic c_kept;                      // some lane writes the column of C being read

  always_ff @(posedge clk) begin
    if (rst | eig_start) begin
      upd_parity <= 1'b0;
      a_unwritten <= '0;
      c_stored <= '0;
      c_kept <= 1'b0;
    end else begin
      c_kept <= |(c_lanes & c_wmask);

      // writes that land
      if ((wb.mode != MODE_Y) & ~wb.sel_v) begin
        for (int l = 0; l < LANES; l++) begin
          if (wb.lanes[l]) begin
            if (wb.mode == MODE_C) begin
              c_stored[8 * (LANES * int'(wb.group) + l) + int'(wb.col)] <= 1'b1;
            end
            if (a_unwritten[~upd_parity][pair_index(LANES * int'(wb.group) + l, int'(wb.col))]) begin
              a_unwritten[~upd_parity][pair_index(LANES * int'(wb.group) + l, int'(wb.col))] <= 1'b0;
            end else begin
              a_unwritten[upd_parity][pair_index(LANES * int'(wb.group) + l, int'(wb.col))] <= 1'b0;
            end
          end
        end
      end

      // entries of an update that starts
      if (upd_go) begin
        upd_parity <= ~upd_parity;
        for (int r = 0; r < 8; r++) begin
          if (row_used(r, beams)) begin
            a_unwritten[~upd_parity][pair_index(r, int'(res_p))] <= 1'b1;
            a_unwritten[~upd_parity][pair_index(r, int'(res_q))] <= 1'b1;
          end
        end
      end
    end
  end

  logic stale_update_read;
  logic spent_y_read;

  always_comb begin
    stale_update_read = 1'b0;
    spent_y_read = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (rf_rd_en[l] & ~rf_rd_sel_v & (LANES * int'(rf_rd_group) + l < 8)) begin
        if (s0_jac & a_unwritten[~upd_parity][pair_index(LANES * int'(rf_rd_group) + l, int'(rf_rd_col))]) begin
          stale_update_read = 1'b1;
        end
        if (s0_bcast & c_kept & c_stored[8 * (LANES * int'(rf_rd_group) + l) + int'(rf_rd_col)]) begin
          spent_y_read = 1'b1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      a_update_order: assert (!stale_update_read)
        else $error("rotation update reads an A entry before the previous update's write of it");
      a_y_unspent: assert (!spent_y_read)
        else $error("projection reads a Y entry that C has overwritten");
    end
  end
`endif

endmodule
