// Layer choice and eigenvector quantization into the report beats.
module ocsi_quant
  import ocsi_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // control from the sequencer
  input  logic        quant_start,
  input  logic        quant_wideband,
  input  logic [4:0]  quant_subband,
  input  cfg_t        cfg,
  input  logic [1:0]  sel_q1,
  input  logic [1:0]  sel_q2,
  input  logic [6:0]  sel_i12,
  input  logic        frame_err,
  output logic        quant_done,

  // register-file read port
  output logic        qnt_sel_v,
  output logic [2:0]  qnt_row,
  output logic [2:0]  qnt_col,
  input  logic [47:0] qnt_data,

  // angle unit phase port
  output logic        ph_start,
  output logic [47:0] ph_value,
  input  logic        ph_done,
  input  logic [19:0] ph_phase,

  // report buffer writes
  output logic        pack_wr_en,
  output logic [4:0]  pack_wr_addr,
  output logic [63:0] pack_wr_data
);

  localparam logic [15:0] SUBBAND_LEVEL = 16'd46341;   // round(2^16 / sqrt 2)

  localparam logic [1:0] CARRY_NONE = 2'd0;
  localparam logic [1:0] CARRY_QPSK = 2'd1;
  localparam logic [1:0] CARRY_8PSK = 2'd2;

  localparam logic [1:0] ACC_HOLD = 2'd0;
  localparam logic [1:0] ACC_LOAD = 2'd1;
  localparam logic [1:0] ACC_ADD = 2'd2;
  localparam logic [1:0] ACC_SUB = 2'd3;

  typedef enum logic [3:0] {
    S_IDLE,
    S_DIAG,
    S_LOADQ,
    S_POWER,
    S_THRESH,
    S_LEVEL,
    S_WRITE0,
    S_WRITE1,
    S_OVERLAP,
    S_OVERLAP_TAIL,
    S_REF,
    S_COEF,
    S_WRITE_SUBBAND,
    S_FINISH
  } state_t;

  typedef enum logic [2:0] {
    A_KEPT_RE,
    A_KEPT_IM,
    A_HOLD_RE,
    A_HOLD_IM,
    A_OVERLAP,
    A_REF_RE,
    A_REF_IM
  } operand_a_t;

  typedef enum logic [2:0] {
    B_KEPT_RE,
    B_KEPT_IM,
    B_HOLD_RE,
    B_HOLD_IM,
    B_OVERLAP,
    B_REF_RE,
    B_REF_IM
  } operand_b_t;

  // CONFIGURATION
  // The intake fields of the configuration are not used here.
  logic       unused_cfg;
  logic [3:0] m;
  logic       rank2;

  assign m = {cfg.beams, 1'b0};
  assign rank2 = cfg.rank2;
  assign unused_cfg = ^{cfg.enable, cfg.first_prb, cfg.subband_code};

  // SEQUENCE CONTROL
  state_t     state;
  logic [6:0] cnt;
  logic [2:0] seq;
  logic       layer;
  logic       wideband;
  logic [4:0] subband;
  logic       state_last;
  state_t     state_next;

  always_comb begin
    state_last = 1'b1;
    unique case (state)
      S_IDLE:          state_last = 1'b0;
      S_DIAG:          state_last = cnt == 7'(m);
      S_LOADQ:         state_last = cnt == 7'(m);
      S_POWER:         state_last = cnt == 7'(2 * m + 1);
      S_THRESH:        state_last = 1'b1;
      S_LEVEL:         state_last = cnt == 7'(8 * m + 1);
      S_WRITE0:        state_last = 1'b1;
      S_WRITE1:        state_last = 1'b1;
      S_OVERLAP:       state_last = (seq == 3'd7) & (cnt == 7'(2 * m + 2));
      S_OVERLAP_TAIL:  state_last = cnt == 7'd2;
      S_REF:           state_last = cnt == 7'd6;
      S_COEF:          state_last = cnt == 7'(8 * m + 7);
      S_WRITE_SUBBAND: state_last = 1'b1;
      S_FINISH:        state_last = 1'b1;
      default:         state_last = 1'b1;
    endcase
  end

  always_comb begin
    state_next = state;
    unique case (state)
      S_IDLE:          state_next = S_IDLE;
      S_DIAG:          state_next = wideband ? S_LOADQ : (rank2 ? S_OVERLAP : S_REF);
      S_LOADQ:         state_next = S_POWER;
      S_POWER:         state_next = S_THRESH;
      S_THRESH:        state_next = S_LEVEL;
      S_LEVEL:         state_next = (rank2 & ~layer) ? S_LOADQ : S_WRITE0;
      S_WRITE0:        state_next = S_WRITE1;
      S_WRITE1:        state_next = S_FINISH;
      S_OVERLAP:       state_next = S_OVERLAP_TAIL;
      S_OVERLAP_TAIL:  state_next = S_REF;
      S_REF:           state_next = S_COEF;
      S_COEF:          state_next = (rank2 & ~layer) ? S_REF : S_WRITE_SUBBAND;
      S_WRITE_SUBBAND: state_next = S_FINISH;
      S_FINISH:        state_next = S_IDLE;
      default:         state_next = S_IDLE;
    endcase
  end

  logic seq_last;

  assign seq_last = cnt == 7'(2 * m + 2);

  state_t     state_n;
  logic [6:0] cnt_n;
  logic [2:0] seq_n;
  logic       layer_n;

  always_comb begin
    state_n = state;
    cnt_n = cnt;
    seq_n = seq;
    layer_n = layer;
    if (quant_start) begin
      state_n = S_DIAG;
      cnt_n = 7'd0;
      seq_n = 3'd0;
      layer_n = 1'b0;
    end else if (state_last) begin
      state_n = state_next;
      cnt_n = 7'd0;
      seq_n = 3'd0;
      if (state == S_LEVEL || state == S_COEF) begin
        layer_n = ~layer;
      end
      if (state_next == S_IDLE) begin
        layer_n = 1'b0;
      end
    end else if (state == S_OVERLAP && seq_last) begin
      cnt_n = 7'd0;
      seq_n = seq + 3'd1;
    end else if (state != S_IDLE) begin
      cnt_n = cnt + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= S_IDLE;
      cnt <= 7'd0;
      seq <= 3'd0;
      layer <= 1'b0;
    end else begin
      state <= state_n;
      cnt <= cnt_n;
      seq <= seq_n;
      layer <= layer_n;
    end
  end

  assign quant_done = state == S_FINISH;

  logic clk_mode;

  ocsi_icg u_icg_mode (.clk(clk), .enable(quant_start), .test_enable(scan_en), .gated_clk(clk_mode));

  always_ff @(posedge clk_mode) begin
    wideband <= quant_wideband;
    subband <= quant_subband;
  end

  // step decode
  logic [2:0] slot_off;
  logic [3:0] slot;
  logic [2:0] slot_index;
  logic [5:0] level_cnt;
  logic [2:0] level_step;
  logic [2:0] level_index;

  assign slot_off = cnt[2:0];
  assign slot = cnt[6:3];
  assign slot_index = 3'(slot - 4'd1);
  assign level_cnt = 6'(cnt - 7'd3);
  assign level_step = level_cnt[2:0];
  assign level_index = level_cnt[5:3];

  // REDUCED COEFFICIENT
  // q = sat16(rnd(v, 8)) of each part of a register-file word
  logic [31:0] data_q;

  assign data_q = {reduce(qnt_data[47:24]), reduce(qnt_data[23:0])};

  // LAYER CHOICE
  logic signed [23:0] best1_value;
  logic signed [23:0] best2_value;
  logic [2:0]         best1;
  logic [2:0]         best2;
  logic               best2_valid;
  logic               diag_capture;
  logic signed [23:0] diag_value;
  logic [2:0]         diag_index;
  logic               clk_diag;

  assign diag_capture = (state == S_DIAG) & (cnt != 7'd0);
  assign diag_value = signed'(qnt_data[23:0]);
  assign diag_index = 3'(cnt - 7'd1);

  ocsi_icg u_icg_diag (.clk(clk), .enable(diag_capture), .test_enable(scan_en), .gated_clk(clk_diag));

  always_ff @(posedge clk_diag) begin
    if (diag_index == 3'd0) begin
      best1_value <= diag_value;
      best1 <= 3'd0;
      best2_valid <= 1'b0;
    end else if (diag_value > best1_value) begin
      best2_value <= best1_value;
      best2 <= best1;
      best1_value <= diag_value;
      best1 <= diag_index;
      best2_valid <= 1'b1;
    end else if (!best2_valid || diag_value > best2_value) begin
      best2_value <= diag_value;
      best2 <= diag_index;
      best2_valid <= 1'b1;
    end
  end

  // Layer 1 takes the first choice unless the overlap test swaps the subband's two vectors.
  logic signed [45:0] cmp;
  logic               swap;
  logic [2:0]         layer_col;

  assign swap = ~wideband & rank2 & cmp[45];
  assign layer_col = (layer ^ swap) ? best2 : best1;

  // KEPT WIDEBAND RESULTS
  logic [1:0][7:0][31:0] kept;
  logic [1:0][7:0][2:0]  level;
  logic [1:0][2:0]       strongest;

  for (genvar l = 0; l < 2; l++) begin : g_layer
    for (genvar i = 0; i < 8; i++) begin : g_coef
      logic        clk_kept;
      logic [31:0] data;

      ocsi_icg u_icg_kept (
        .clk         (clk),
        .enable      ((state == S_LOADQ) & (cnt == 7'(i + 1)) & (layer == 1'(l))),
        .test_enable (scan_en),
        .gated_clk   (clk_kept)
      );

      always_ff @(posedge clk_kept) begin
        data <= data_q;
      end

      assign kept[l][i] = data;
    end
  end

  // The kept coefficient that the multiplier reads is selected a cycle
  // ahead, from the next count, to keep the wide select off the product path.
  logic        kept_vec;
  logic [2:0]  kept_index;
  logic [2:0]  kept_half;
  logic [31:0] kept_sel;
  logic        kept_load;
  logic        clk_kept_sel;

  assign kept_load = (state_n == S_POWER) | (state_n == S_LEVEL) | (state_n == S_OVERLAP);
  assign kept_half = 3'((cnt_n - 7'd2) >> 1);

  always_comb begin
    kept_vec = layer_n;
    kept_index = cnt_n[3:1];
    if (state_n == S_LEVEL) begin
      kept_index = cnt_n[5:3];
    end else if (state_n == S_OVERLAP) begin
      kept_vec = seq_n[1];
      kept_index = kept_half;
    end
  end

  ocsi_icg u_icg_kept_sel (.clk(clk), .enable(kept_load), .test_enable(scan_en), .gated_clk(clk_kept_sel));

  always_ff @(posedge clk_kept_sel) begin
    kept_sel <= kept[kept_vec][kept_index];
  end

  // MULTIPLIER
  operand_a_t a_sel;
  operand_b_t b_sel;
  logic [1:0] acc_issue;
  logic [1:0] cmp_issue;
  logic       mul_issue;

  logic [47:0]        hold;
  logic [31:0]        ref_q;
  logic signed [21:0] overlap_t;
  logic signed [23:0] operand_a;
  logic signed [21:0] operand_b;
  logic signed [45:0] product;
  logic signed [45:0] acc;
  logic [1:0]         acc_op;
  logic [1:0]         cmp_op;

  // Operand selects and accumulator commands are decoded from the next
  // count and registered, so that they leave flops in the issue cycle.
  operand_a_t a_sel_n;
  operand_b_t b_sel_n;
  logic [1:0] acc_issue_n;
  logic [1:0] cmp_issue_n;
  logic [2:0] seq_prev_n;

  assign seq_prev_n = seq_n - 3'd1;

  always_comb begin
    a_sel_n = A_KEPT_RE;
    b_sel_n = B_KEPT_RE;
    acc_issue_n = ACC_HOLD;
    cmp_issue_n = ACC_HOLD;
    unique case (state_n)
      S_POWER: begin
        a_sel_n = cnt_n[0] ? A_KEPT_IM : A_KEPT_RE;
        b_sel_n = cnt_n[0] ? B_KEPT_IM : B_KEPT_RE;
        if (cnt_n < 7'(2 * m)) begin
          acc_issue_n = cnt_n[0] ? ACC_ADD : ACC_LOAD;
        end
      end
      S_LEVEL: begin
        a_sel_n = cnt_n[0] ? A_KEPT_IM : A_KEPT_RE;
        b_sel_n = cnt_n[0] ? B_KEPT_IM : B_KEPT_RE;
        if (cnt_n < 7'(8 * m) && cnt_n[2:1] == 2'd0) begin
          acc_issue_n = cnt_n[0] ? ACC_ADD : ACC_LOAD;
        end
      end
      S_OVERLAP, S_OVERLAP_TAIL: begin
        // seq_n: (x, y) = (1, 1), (2, 2), (1, 2), (2, 1), real part then imaginary part
        if (seq_n[0]) begin
          a_sel_n = cnt_n[0] ? A_HOLD_RE : A_HOLD_IM;
        end else begin
          a_sel_n = cnt_n[0] ? A_HOLD_IM : A_HOLD_RE;
        end
        b_sel_n = cnt_n[0] ? B_KEPT_IM : B_KEPT_RE;
        if (state_n == S_OVERLAP && cnt_n >= 7'd2 && cnt_n < 7'(2 * m + 2)) begin
          if (cnt_n == 7'd2) begin
            acc_issue_n = ACC_LOAD;
          end else if (seq_n[0] && cnt_n[0]) begin
            acc_issue_n = ACC_SUB;
          end else begin
            acc_issue_n = ACC_ADD;
          end
        end
        if (cnt_n == 7'd1) begin
          a_sel_n = A_OVERLAP;
          b_sel_n = B_OVERLAP;
          if (state_n == S_OVERLAP_TAIL || seq_n != 3'd0) begin
            if (state_n == S_OVERLAP && seq_n == 3'd1) begin
              cmp_issue_n = ACC_LOAD;
            end else if (state_n == S_OVERLAP && seq_prev_n < 3'd4) begin
              cmp_issue_n = ACC_ADD;
            end else begin
              cmp_issue_n = ACC_SUB;
            end
          end
        end
      end
      S_REF: begin
        a_sel_n = cnt_n[0] ? A_REF_IM : A_REF_RE;
        b_sel_n = cnt_n[0] ? B_REF_IM : B_REF_RE;
        if (cnt_n == 7'd2) begin
          acc_issue_n = ACC_LOAD;
        end else if (cnt_n == 7'd3) begin
          acc_issue_n = ACC_ADD;
        end
      end
      S_COEF: begin
        // z = q conj(q[i*]) in offsets 2 to 5, then P = |q|^2 in 6 and 7
        unique case (cnt_n[2:0])
          3'd2: begin
            a_sel_n = A_HOLD_RE;
            b_sel_n = B_REF_RE;
            acc_issue_n = ACC_LOAD;
          end
          3'd3: begin
            a_sel_n = A_HOLD_IM;
            b_sel_n = B_REF_IM;
            acc_issue_n = ACC_ADD;
          end
          3'd4: begin
            a_sel_n = A_HOLD_IM;
            b_sel_n = B_REF_RE;
            acc_issue_n = ACC_LOAD;
          end
          3'd5: begin
            a_sel_n = A_HOLD_RE;
            b_sel_n = B_REF_IM;
            acc_issue_n = ACC_SUB;
          end
          3'd6: begin
            a_sel_n = A_HOLD_RE;
            b_sel_n = B_HOLD_RE;
            acc_issue_n = ACC_LOAD;
          end
          3'd7: begin
            a_sel_n = A_HOLD_IM;
            b_sel_n = B_HOLD_IM;
            acc_issue_n = ACC_ADD;
          end
          default: begin
            a_sel_n = A_HOLD_RE;
            b_sel_n = B_REF_RE;
          end
        endcase
        if (cnt_n[6:3] == 4'(m)) begin
          acc_issue_n = ACC_HOLD;
        end
      end
      default: begin
        a_sel_n = A_KEPT_RE;
        b_sel_n = B_KEPT_RE;
      end
    endcase
  end


  always_ff @(posedge clk) begin
    if (rst) begin
      a_sel <= A_KEPT_RE;
      b_sel <= B_KEPT_RE;
      acc_issue <= ACC_HOLD;
      cmp_issue <= ACC_HOLD;
    end else begin
      a_sel <= a_sel_n;
      b_sel <= b_sel_n;
      acc_issue <= acc_issue_n;
      cmp_issue <= cmp_issue_n;
    end
  end

  assign mul_issue = (acc_issue != ACC_HOLD) | (cmp_issue != ACC_HOLD);

  always_comb begin
    unique case (a_sel)
      A_KEPT_RE: operand_a = 24'(signed'(kept_sel[15:0]));
      A_KEPT_IM: operand_a = 24'(signed'(kept_sel[31:16]));
      A_HOLD_RE: operand_a = signed'(hold[23:0]);
      A_HOLD_IM: operand_a = signed'(hold[47:24]);
      A_OVERLAP: operand_a = 24'(overlap_t);
      A_REF_RE:  operand_a = 24'(signed'(ref_q[15:0]));
      A_REF_IM:  operand_a = 24'(signed'(ref_q[31:16]));
      default:   operand_a = '0;
    endcase
  end

  always_comb begin
    unique case (b_sel)
      B_KEPT_RE: operand_b = 22'(signed'(kept_sel[15:0]));
      B_KEPT_IM: operand_b = 22'(signed'(kept_sel[31:16]));
      B_HOLD_RE: operand_b = 22'(signed'(hold[15:0]));
      B_HOLD_IM: operand_b = 22'(signed'(hold[39:24]));
      B_OVERLAP: operand_b = overlap_t;
      B_REF_RE:  operand_b = 22'(signed'(ref_q[15:0]));
      B_REF_IM:  operand_b = 22'(signed'(ref_q[31:16]));
      default:   operand_b = '0;
    endcase
  end

  logic clk_product;
  logic clk_acc;
  logic clk_cmp;

  ocsi_icg u_icg_product (.clk(clk), .enable(mul_issue), .test_enable(scan_en), .gated_clk(clk_product));
  ocsi_icg u_icg_acc (.clk(clk), .enable(acc_op != ACC_HOLD), .test_enable(scan_en), .gated_clk(clk_acc));
  ocsi_icg u_icg_cmp (.clk(clk), .enable(cmp_op != ACC_HOLD), .test_enable(scan_en), .gated_clk(clk_cmp));

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_op <= ACC_HOLD;
      cmp_op <= ACC_HOLD;
    end else begin
      acc_op <= acc_issue;
      cmp_op <= cmp_issue;
    end
  end

  always_ff @(posedge clk_product) begin
    product <= operand_a * operand_b;
  end

  always_ff @(posedge clk_acc) begin
    unique case (acc_op)
      ACC_LOAD: acc <= product;
      ACC_ADD:  acc <= acc + product;
      default:  acc <= acc - product;
    endcase
  end

  always_ff @(posedge clk_cmp) begin
    unique case (cmp_op)
      ACC_LOAD: cmp <= product;
      ACC_ADD:  cmp <= cmp + product;
      default:  cmp <= cmp - product;
    endcase
  end

  // OPERAND REGISTERS
  // hold takes a raw eigenvector entry for the overlap, and the reduced
  // coefficient, sign-extended, for the subband coefficients.
  logic hold_load;
  logic ref_load;
  logic overlap_load;
  logic clk_hold;
  logic clk_ref;
  logic clk_overlap;

  assign hold_load = ((state == S_OVERLAP) & cnt[0] & (cnt < 7'(2 * m)))
                   | ((state == S_COEF) & (slot_off == 3'd1) & (slot != 4'(m)));
  assign ref_load = (state == S_REF) & (cnt == 7'd1);
  assign overlap_load = ((state == S_OVERLAP) & (seq != 3'd0) & (cnt == 7'd0))
                      | ((state == S_OVERLAP_TAIL) & (cnt == 7'd0));

  ocsi_icg u_icg_hold (.clk(clk), .enable(hold_load), .test_enable(scan_en), .gated_clk(clk_hold));
  ocsi_icg u_icg_ref (.clk(clk), .enable(ref_load), .test_enable(scan_en), .gated_clk(clk_ref));
  ocsi_icg u_icg_overlap (.clk(clk), .enable(overlap_load), .test_enable(scan_en), .gated_clk(clk_overlap));

  always_ff @(posedge clk_hold) begin
    if (state == S_OVERLAP) begin
      hold <= qnt_data;
    end else begin
      hold <= {{8{data_q[31]}}, data_q[31:16], {8{data_q[15]}}, data_q[15:0]};
    end
  end

  always_ff @(posedge clk_ref) begin
    ref_q <= data_q;
  end

  // t = rnd(acc, 22)
  always_ff @(posedge clk_overlap) begin
    overlap_t <= 22'((acc + 46'sd2097152) >>> 22);
  end

  // POWERS AND THRESHOLDS
  logic [31:0]        power;
  logic [31:0]        top;
  logic [2:0]         top_index;
  logic signed [48:0] threshold;
  logic               top_capture;
  logic               threshold_load;
  logic               clk_top;
  logic               clk_threshold;

  assign power = acc[31:0];
  assign top_capture = ((state == S_POWER) & cnt[0] & (cnt >= 7'd3))
                     | ((state == S_REF) & (cnt == 7'd5));
  assign threshold_load = (state == S_THRESH) | ((state == S_REF) & (cnt == 7'd6));

  ocsi_icg u_icg_top (.clk(clk), .enable(top_capture), .test_enable(scan_en), .gated_clk(clk_top));
  ocsi_icg u_icg_threshold (.clk(clk), .enable(threshold_load), .test_enable(scan_en), .gated_clk(clk_threshold));

  // strongest coefficient: largest P, lowest index on a tie
  always_ff @(posedge clk_top) begin
    if (state == S_REF || cnt == 7'd3 || power > top) begin
      top <= power;
      top_index <= 3'((cnt - 7'd3) >> 1);
    end
  end

  always_ff @(posedge clk_threshold) begin
    threshold <= signed'({1'b0, 48'(top) * 48'(SUBBAND_LEVEL)});
  end

  // P * 2^s >= D is P > (D - 1) >>> s for any integer D
  logic signed [48:0] threshold_less;
  logic signed [33:0] bound;
  logic signed [33:0] top_bound;
  logic [4:0]         shift;
  logic               above;

  // level thresholds: j = 0 is P 2^7 >= T, j >= 1 is P 2^(22-j) >= T 46341
  assign top_bound = 34'(signed'({1'b0, top}) - 34'sd1) >>> 7;

  always_comb begin
    if (state == S_LEVEL) begin
      shift = 5'(5'd22 - 5'(level_step));
    end else begin
      shift = 5'(5'd23 - 5'(level[layer][slot_index]));
    end
  end

  assign threshold_less = threshold - 49'sd1;
  assign bound = (state == S_LEVEL && level_step == 3'd0) ? top_bound : 34'(threshold_less >>> shift);
  assign above = signed'({2'b00, power}) > bound;

  // WIDEBAND AMPLITUDES
  logic       level_active;
  logic [2:0] level_count;
  logic       level_write;
  logic       clk_count;

  assign level_active = (state == S_LEVEL) & (cnt >= 7'd3) & (level_step != 3'd7) & ({1'b0, level_index} < m);
  assign level_write = level_active & (level_step == 3'd6);

  ocsi_icg u_icg_count (.clk(clk), .enable(level_active), .test_enable(scan_en), .gated_clk(clk_count));

  always_ff @(posedge clk_count) begin
    if (level_step == 3'd0) begin
      level_count <= 3'(above);
    end else begin
      level_count <= level_count + 3'(above);
    end
  end

  for (genvar l = 0; l < 2; l++) begin : g_level
    logic            clk_level;
    logic            clear;
    logic [7:0][2:0] levels;
    logic [2:0]      top_coef;

    assign clear = quant_start & quant_wideband;

    ocsi_icg u_icg_level (
      .clk         (clk),
      .enable      (clear | (level_write & (layer == 1'(l)))),
      .test_enable (scan_en),
      .gated_clk   (clk_level)
    );

    always_ff @(posedge clk_level) begin
      if (clear) begin
        levels <= '0;
        top_coef <= 3'd0;
      end else begin
        levels[level_index] <= level_count + 3'(above);
        top_coef <= top_index;
      end
    end

    assign level[l] = levels;
    assign strongest[l] = top_coef;
  end

  // SUBBAND COEFFICIENTS
  logic signed [45:0] z_rnd;
  logic signed [23:0] z_sat;
  logic               z_re_load;
  logic               z_im_load;
  logic               clk_z;

  assign z_rnd = (acc + 46'sd128) >>> 8;
  assign z_sat = sat24(z_rnd);
  assign z_re_load = (state == S_COEF) & (slot_off == 3'd5) & (slot != 4'(m));
  assign z_im_load = (state == S_COEF) & (slot_off == 3'd7) & (slot != 4'(m));

  ocsi_icg u_icg_z (.clk(clk), .enable(z_re_load | z_im_load), .test_enable(scan_en), .gated_clk(clk_z));

  always_ff @(posedge clk_z) begin
    if (z_re_load) begin
      ph_value[23:0] <= z_sat;
    end else begin
      ph_value[47:24] <= z_sat;
    end
  end

  assign ph_start = (state == S_COEF) & (slot != 4'd0) & (slot_off == 3'd0);

  // number of 8-PSK carriers of the layer, min(count of k1 > 0, K2) - 1
  logic [3:0] psk_count;
  logic       psk_load;
  logic       clk_psk;

  assign psk_load = (state == S_REF) & (cnt == 7'd0);

  ocsi_icg u_icg_psk (.clk(clk), .enable(psk_load), .test_enable(scan_en), .gated_clk(clk_psk));

  always_ff @(posedge clk_psk) begin
    psk_count <= carrier_count(level[layer], cfg.beams == 3'd4);
  end

  // amplitude bit and carrier class of the coefficient whose phase runs
  logic       coef_load;
  logic [2:0] phase_index;
  logic       amplitude;
  logic [1:0] carrier;
  logic       clk_coef;

  assign coef_load = (state == S_COEF) & (slot != 4'd0) & (slot_off == 3'd1);

  ocsi_icg u_icg_coef (.clk(clk), .enable(coef_load), .test_enable(scan_en), .gated_clk(clk_coef));

  always_ff @(posedge clk_coef) begin
    phase_index <= slot_index;
    amplitude <= above;
    carrier <= carrier_class(level[layer], strongest[layer], slot_index, psk_count);
  end

  // phase fields: 8-PSK (phi + 2^16) >> 17, QPSK (phi + 2^17) >> 18
  logic [2:0]  phase8;
  logic [1:0]  phase4;
  logic [3:0]  field;
  logic [63:0] beat;
  logic        beat_write;
  logic        beat_clear;
  logic        clk_beat;

  assign phase8 = 3'((ph_phase + 20'h10000) >> 17);
  assign phase4 = 2'((ph_phase + 20'h20000) >> 18);

  always_comb begin
    unique case (carrier)
      CARRY_8PSK: field = {phase8, amplitude};
      CARRY_QPSK: field = {1'b0, phase4, 1'b0};
      default:    field = 4'd0;
    endcase
  end

  assign beat_clear = quant_start & ~quant_wideband;
  assign beat_write = (state == S_COEF) & ph_done;

  ocsi_icg u_icg_beat (.clk(clk), .enable(beat_clear | beat_write), .test_enable(scan_en), .gated_clk(clk_beat));

  always_ff @(posedge clk_beat) begin
    if (beat_clear) begin
      beat <= '0;
    end else begin
      // Constant slices only, because the netlist view writes a variable
      // part-select on the left as a negative-base select read as zero.
      for (int k = 0; k < 16; k++) begin
        if ({layer, phase_index} == 4'(k)) begin
          beat[4 * k +: 4] <= field;
        end
      end
    end
  end

  // REGISTER-FILE READS
  always_comb begin
    qnt_sel_v = 1'b1;
    qnt_row = cnt[2:0];
    qnt_col = layer_col;
    unique case (state)
      S_DIAG: begin
        qnt_sel_v = 1'b0;
        qnt_col = cnt[2:0];
      end
      S_OVERLAP: begin
        qnt_row = cnt[3:1];
        // e1 for (1, 1) and (2, 1), e2 for (2, 2) and (1, 2)
        qnt_col = (seq[2] ^ seq[1]) ? best2 : best1;
      end
      S_REF: begin
        qnt_row = strongest[layer];
      end
      S_COEF: begin
        qnt_row = slot[2:0];
      end
      default: begin
        qnt_row = cnt[2:0];
      end
    endcase
  end

  // REPORT BEATS
  logic [63:0] header;
  logic [63:0] amplitudes;

  assign header = {34'd0, frame_err, cfg.layout, cfg.num_subbands, rank2 ? strongest[1] : 3'd0,
                   strongest[0], 2'b00, 2'(cfg.beams - 3'd1), rank2, sel_i12, sel_q2, sel_q1};
  assign amplitudes = {8'd0, level[1], 8'd0, level[0]};

  always_comb begin
    pack_wr_en = 1'b0;
    pack_wr_addr = 5'd0;
    pack_wr_data = header;
    unique case (state)
      S_WRITE0: begin
        pack_wr_en = 1'b1;
      end
      S_WRITE1: begin
        pack_wr_en = 1'b1;
        pack_wr_addr = 5'd1;
        pack_wr_data = amplitudes;
      end
      S_WRITE_SUBBAND: begin
        pack_wr_en = 1'b1;
        pack_wr_addr = subband + 5'd2;
        pack_wr_data = beat;
      end
      default: begin
        pack_wr_en = 1'b0;
      end
    endcase
  end

  // FUNCTIONS
  function automatic logic [15:0] reduce(input logic [23:0] value);
    logic signed [24:0] rounded;
    rounded = (25'(signed'(value)) + 25'sd128) >>> 8;
    if (rounded == 25'sd32768) begin
      return 16'h7fff;
    end
    return rounded[15:0];
  endfunction

  function automatic logic signed [23:0] sat24(input logic signed [45:0] value);
    if (value > 46'sd8388607) begin
      return 24'sd8388607;
    end
    if (value < -46'sd8388608) begin
      return -24'sd8388608;
    end
    return value[23:0];
  endfunction

  function automatic logic [3:0] carrier_count(input logic [7:0][2:0] levels, input logic six);
    logic [3:0] nonzero;
    logic [3:0] limit;
    nonzero = 4'd0;
    for (int j = 0; j < 8; j++) begin
      nonzero = nonzero + 4'(levels[j] != 3'd0);
    end
    limit = six ? 4'd6 : 4'd4;
    return ((nonzero < limit) ? nonzero : limit) - 4'd1;
  endfunction

  // The coefficients with k1 > 0 other than i* are ranked by k1, then by
  // index, and the first count of them carry an amplitude and 8-PSK.
  function automatic logic [1:0] carrier_class(input logic [7:0][2:0] levels, input logic [2:0] top_coef,
                                               input logic [2:0] index, input logic [3:0] count);
    logic [3:0] rank;
    rank = 4'd0;
    for (int j = 0; j < 8; j++) begin
      if (levels[j] != 3'd0 && 3'(j) != top_coef && 3'(j) != index) begin
        if (levels[j] > levels[index] || (levels[j] == levels[index] && 3'(j) < index)) begin
          rank = rank + 4'd1;
        end
      end
    end
    if (index == top_coef || levels[index] == 3'd0) begin
      return CARRY_NONE;
    end
    if (rank < count) begin
      return CARRY_8PSK;
    end
    return CARRY_QPSK;
  endfunction

`ifndef SYNTHESIS
  // PHASE PORT CHECK
  // A phase result must arrive in the last offset of the slot after its start.
  always @(posedge clk) begin
    if (!rst) begin
      a_phase_slot: assert (!ph_done || (state == S_COEF && slot != 4'd0 && slot_off == 3'd7))
        else $error("phase result outside its slot");
      a_start_idle: assert (!quant_start || state == S_IDLE || state == S_FINISH)
        else $error("quant_start while the quantizer runs");
    end
  end
`endif

endmodule
