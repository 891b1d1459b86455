// Iterative CORDIC angle unit for the Jacobi rotations and the subband phases.
module ocsi_angle (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // Jacobi port
  input  logic               jac_start,
  input  logic signed [23:0] jac_diag_p,
  input  logic signed [23:0] jac_diag_q,
  input  logic        [47:0] jac_pivot,
  output logic               jac_done,
  output logic signed [17:0] jac_cos,
  output logic        [35:0] jac_sigma,
  output logic signed [23:0] jac_diag_p_out,
  output logic signed [23:0] jac_diag_q_out,

  // Phase port
  input  logic               ph_start,
  input  logic        [47:0] ph_value,
  output logic               ph_done,
  output logic        [19:0] ph_phase
);

  // Cycles from a start to its done pulse. A new start is accepted in the
  // done cycle or later.
  localparam int JAC_LATENCY = 23;
  localparam int PH_LATENCY = 7;

  // Widths hold every value of the exact integer arithmetic for 24-bit
  // operands: |x|, |y| < 2^27 and x >= 0 in passes 1 and 2, the angle
  // reaches 2^19 + sum(atan) before theta halves it, and |u| < 2^17.
  localparam int XY_W = 27;
  localparam int Z_W = 21;
  localparam int U_W = 18;
  localparam logic [15:0] KINV = 16'd39797;

  // ATAN TABLE
  // round(atan(2^-i) * 2^20 / (2 pi)) for i = 0 to 15
  localparam logic [17:0] ATAN [16] = '{
    18'd131072, 18'd77376, 18'd40884, 18'd20753,
    18'd10417,  18'd5213,  18'd2607,  18'd1304,
    18'd652,    18'd326,   18'd163,   18'd81,
    18'd41,     18'd20,    18'd10,    18'd5
  };

  // SCHEDULE
  // Cycle t counts from the start (t = 0). Pass 1 runs in t = 1..6, r and the
  // pass 2 operands are formed in t = 7, pass 2 runs in t = 8..13 and pass 3
  // in t = 14..19, with rho formed in t = 14. A pass cycle runs three
  // iterations, except the last of each pass, which runs iteration 15 alone.
  // The phase factor u replays the 16 directions of pass 1 one a cycle in
  // t = 2..17 and is negated in t = 18 when pass 1 negated its input. The
  // products s * u take t = 20 and 21, and every Jacobi output is loaded at
  // the end of t = 22.
  logic [4:0] step;
  logic       op_jac;
  logic       active;
  logic       last_step;
  logic       start;

  assign start = jac_start | ph_start;
  assign active = step != 5'd0;
  assign last_step = op_jac ? (step == 5'(JAC_LATENCY)) : (step == 5'(PH_LATENCY));

  logic [4:0] step_next;
  logic       op_jac_next;

  always_comb begin
    step_next = step;
    op_jac_next = op_jac;
    if (start) begin
      step_next = 5'd1;
      op_jac_next = jac_start;
    end else if (active) begin
      step_next = last_step ? 5'd0 : step + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      step <= 5'd0;
      op_jac <= 1'b0;
    end else begin
      step <= step_next;
      op_jac <= op_jac_next;
    end
  end

  assign jac_done = active & op_jac & (step == 5'(JAC_LATENCY));
  assign ph_done = active & ~op_jac & (step == 5'(PH_LATENCY));

  // STEP DECODE
  // The decode is registered from the next step, so that the shift and
  // direction selects of the iteration stages leave flops.
  logic       pass1_cycle;
  logic       pass2_cycle;
  logic       pass3_cycle;
  logic       r_cycle;
  logic       rho_cycle;
  logic       theta_cycle;
  logic       mul_re_cycle;
  logic       mul_im_cycle;
  logic       out_cycle;
  logic       replay_cycle;
  logic       negate_cycle;
  logic [3:0] replay_index;
  logic [5:0] group;

  always_ff @(posedge clk) begin
    if (rst) begin
      pass1_cycle <= 1'b0;
      pass2_cycle <= 1'b0;
      pass3_cycle <= 1'b0;
      r_cycle <= 1'b0;
      theta_cycle <= 1'b0;
      rho_cycle <= 1'b0;
      mul_re_cycle <= 1'b0;
      mul_im_cycle <= 1'b0;
      out_cycle <= 1'b0;
      replay_cycle <= 1'b0;
      negate_cycle <= 1'b0;
      replay_index <= 4'd0;
      group <= 6'b000000;
    end else begin
      pass1_cycle <= (step_next >= 5'd1) & (step_next <= 5'd6);
      pass2_cycle <= op_jac_next & (step_next >= 5'd8) & (step_next <= 5'd13);
      pass3_cycle <= op_jac_next & (step_next >= 5'd14) & (step_next <= 5'd19);
      r_cycle <= op_jac_next & (step_next == 5'd7);
      theta_cycle <= op_jac_next & (step_next == 5'd13);
      rho_cycle <= op_jac_next & (step_next == 5'd14);
      mul_re_cycle <= op_jac_next & (step_next == 5'd20);
      mul_im_cycle <= op_jac_next & (step_next == 5'd21);
      out_cycle <= op_jac_next & (step_next == 5'd22);
      replay_cycle <= op_jac_next & (step_next >= 5'd2) & (step_next <= 5'd17);
      negate_cycle <= op_jac_next & (step_next == 5'd18);
      replay_index <= 4'(step_next - 5'd2);
      for (int k = 0; k < 6; k++) begin
        group[k] <= (step_next == 5'(1 + k)) | (op_jac_next & ((step_next == 5'(8 + k)) | (step_next == 5'(14 + k))));
      end
    end
  end

  logic iterate;
  logic vectoring;
  logic x_signed;

  assign iterate = pass1_cycle | pass2_cycle | pass3_cycle;
  assign vectoring = ~pass3_cycle;
  assign x_signed = pass3_cycle;

  // DATAPATH REGISTERS
  // x is non-negative and below 2^27 in passes 1 and 2 and a small signed
  // value in pass 3, so x_signed picks the fill bit of its shift.
  logic        [XY_W-1:0] x;
  logic signed [XY_W-1:0] y;
  logic signed [Z_W-1:0]  z;
  logic signed [U_W-1:0]  xc;
  logic signed [U_W-1:0]  yc;
  logic                   negated;
  logic        [XY_W-1:0] mag;
  logic signed [24:0]     diag_diff;
  logic signed [24:0]     diag_sum;
  logic        [24:0]     rho;
  logic signed [35:0]     product;
  logic signed [17:0]     sigma_re;

  // ITERATION STAGES
  for (genvar j = 0; j < 3; j++) begin : g_stage
    logic        [XY_W-1:0] x_in;
    logic signed [XY_W-1:0] y_in;
    logic signed [Z_W-1:0]  z_in;
    logic        [XY_W-1:0] x_out;
    logic signed [XY_W-1:0] y_out;
    logic signed [Z_W-1:0]  z_out;
    logic                   plus;
    logic signed [XY_W:0]   x_ext;
    logic signed [XY_W-1:0] x_shift;
    logic signed [XY_W-1:0] y_shift;
    logic        [17:0]     angle;

    if (j == 0) begin : g_first
      assign x_in = x;
      assign y_in = y;
      assign z_in = z;
    end else begin : g_next
      assign x_in = g_stage[j - 1].x_out;
      assign y_in = g_stage[j - 1].y_out;
      assign z_in = g_stage[j - 1].z_out;
    end

    // plus (e = +1) adds y to x and the angle to z, as d = +1 does in vectoring
    assign plus = vectoring ? ~y_in[XY_W-1] : z_in[Z_W-1];
    assign x_ext = {x_signed & x_in[XY_W-1], x_in};

    always_comb begin
      x_shift = '0;
      y_shift = '0;
      angle = '0;
      for (int k = 0; k < 6; k++) begin
        if (group[k] && (3 * k + j < 16)) begin
          x_shift = x_shift | XY_W'(x_ext >>> (3 * k + j));
          y_shift = y_shift | (y_in >>> (3 * k + j));
          angle = angle | ATAN[(3 * k + j) % 16];
        end
      end
    end

    assign x_out = plus ? x_in + y_shift : x_in - y_shift;
    assign y_out = plus ? y_in - x_shift : y_in + x_shift;
    assign z_out = plus ? z_in + Z_W'(angle) : z_in - Z_W'(angle);
  end

  // iteration 15 runs alone in the last cycle of a pass
  logic        [XY_W-1:0] iter_x;
  logic signed [XY_W-1:0] iter_y;
  logic signed [Z_W-1:0]  iter_z;
  logic signed [Z_W-1:0]  theta;

  assign iter_x = group[5] ? g_stage[0].x_out : g_stage[2].x_out;
  assign iter_y = group[5] ? g_stage[0].y_out : g_stage[2].y_out;
  assign iter_z = group[5] ? g_stage[0].z_out : g_stage[2].z_out;
  assign theta = (g_stage[0].z_out + Z_W'(1)) >>> 1;

  // PASS 1 OPERANDS
  logic signed [23:0] start_re;
  logic signed [23:0] start_im;
  logic signed [XY_W-1:0] start_x;
  logic signed [XY_W-1:0] start_y;
  logic               start_neg;

  assign start_re = jac_start ? jac_pivot[23:0] : ph_value[23:0];
  assign start_im = jac_start ? jac_pivot[47:24] : ph_value[47:24];
  assign start_neg = start_re[23];
  assign start_x = {{(XY_W - 26){start_re[23]}}, start_re, 2'b00};
  assign start_y = {{(XY_W - 26){start_im[23]}}, start_im, 2'b00};

  // MAGNITUDE
  // r = rnd(x * KINV, 18) after pass 1, rho = rnd(x * KINV, 17) after pass 2
  logic [25:0] magnitude;
  logic [24:0] r;
  logic [XY_W-1:0] r4;
  logic signed [XY_W-1:0] diff2;

  assign magnitude = 26'((43'(mag) * 43'(KINV) + (r_cycle ? 43'(1 << 17) : 43'(1 << 16))) >> 17);
  assign r = magnitude[25:1];
  assign r4 = {r[XY_W-3:0], 2'b00};
  assign diff2 = {{(XY_W - 26){diag_diff[24]}}, diag_diff, 1'b0};

  // CLOCK GATES
  logic clk_iter;
  logic clk_replay;
  logic clk_direction;
  logic clk_diag;
  logic clk_rho;
  logic clk_mag;
  logic clk_mul;
  logic clk_out;
  logic iter_enable;
  logic replay_enable;
  logic mul_enable;

  assign iter_enable = start | iterate | r_cycle;
  assign replay_enable = start | replay_cycle | negate_cycle | mul_re_cycle;
  assign mul_enable = mul_re_cycle | mul_im_cycle;

  ocsi_icg u_icg_iter (.clk(clk), .enable(iter_enable), .test_enable(scan_en), .gated_clk(clk_iter));
  ocsi_icg u_icg_direction (.clk(clk), .enable(op_jac & pass1_cycle), .test_enable(scan_en), .gated_clk(clk_direction));
  ocsi_icg u_icg_replay (.clk(clk), .enable(replay_enable), .test_enable(scan_en), .gated_clk(clk_replay));
  ocsi_icg u_icg_diag (.clk(clk), .enable(jac_start), .test_enable(scan_en), .gated_clk(clk_diag));
  ocsi_icg u_icg_mag (.clk(clk), .enable(op_jac & group[5] & ~pass3_cycle), .test_enable(scan_en), .gated_clk(clk_mag));
  ocsi_icg u_icg_rho (.clk(clk), .enable(rho_cycle), .test_enable(scan_en), .gated_clk(clk_rho));
  ocsi_icg u_icg_mul (.clk(clk), .enable(mul_enable), .test_enable(scan_en), .gated_clk(clk_mul));
  ocsi_icg u_icg_out (.clk(clk), .enable(out_cycle), .test_enable(scan_en), .gated_clk(clk_out));

  // x, y, z
  always_ff @(posedge clk_iter) begin
    if (start) begin
      x <= start_neg ? XY_W'(-start_x) : XY_W'(start_x);
      y <= start_neg ? -start_y : start_y;
      z <= start_neg ? Z_W'(1 << 19) : '0;
    end else if (r_cycle) begin
      if (diag_diff[24]) begin
        x <= r4;
        y <= -diff2;
        z <= Z_W'(1 << 18);
      end else begin
        x <= XY_W'(diff2);
        y <= r4;
        z <= '0;
      end
    end else if (theta_cycle) begin
      x <= XY_W'(KINV);
      y <= '0;
      z <= theta;
    end else begin
      x <= iter_x;
      y <= iter_y;
      z <= iter_z;
    end
  end

  // x after pass 1 and pass 2, for r and rho
  always_ff @(posedge clk_mag) begin
    mag <= iter_x;
  end

  // PHASE FACTOR
  // The directions of pass 1 are kept and replayed on (KINV, 0), one
  // iteration a cycle, which keeps u off the iteration stages' paths.
  logic [15:0]           direction;
  logic signed [U_W-1:0] xc_shift;
  logic signed [U_W-1:0] yc_shift;
  logic                  replay_plus;

  always_ff @(posedge clk_direction) begin
    for (int k = 0; k < 6; k++) begin
      if (group[k]) begin
        direction[3 * k] <= g_stage[0].plus;
        if (k < 5) begin
          direction[(3 * k + 1) % 16] <= g_stage[1].plus;
          direction[(3 * k + 2) % 16] <= g_stage[2].plus;
        end
      end
    end
  end

  assign xc_shift = xc >>> replay_index;
  assign yc_shift = yc >>> replay_index;
  assign replay_plus = direction[replay_index];

  always_ff @(posedge clk_replay) begin
    if (start) begin
      xc <= U_W'(KINV);
      yc <= '0;
      negated <= start_neg;
    end else if (negate_cycle) begin
      xc <= negated ? -xc : xc;
      yc <= negated ? -yc : yc;
    end else if (mul_re_cycle) begin
      xc <= yc;
    end else begin
      xc <= replay_plus ? xc - yc_shift : xc + yc_shift;
      yc <= replay_plus ? yc + xc_shift : yc - xc_shift;
    end
  end

  always_ff @(posedge clk_diag) begin
    diag_diff <= 25'(jac_diag_p) - 25'(jac_diag_q);
    diag_sum <= 25'(jac_diag_p) + 25'(jac_diag_q);
  end

  always_ff @(posedge clk_rho) begin
    rho <= magnitude[24:0];
  end

  // SIGMA
  // The multiplier always reads xc: the real part in t = 20, then the
  // imaginary part, which moves into xc at the end of t = 20.
  logic signed [17:0] s_value;
  logic signed [35:0] product_next;
  logic signed [19:0] product_rnd;
  logic signed [17:0] product_sat;

  assign s_value = signed'(y[17:0]);
  assign product_next = s_value * xc;
  assign product_rnd = 20'((product + 36'sd32768) >>> 16);
  assign product_sat = sat18(27'(product_rnd));

  always_ff @(posedge clk_mul) begin
    product <= product_next;
    if (mul_im_cycle) begin
      sigma_re <= product_sat;
    end
  end

  // OUTPUTS
  logic signed [26:0] dp_sum;
  logic signed [26:0] dq_sum;

  assign dp_sum = 27'(diag_sum) + 27'(signed'({1'b0, rho})) + 27'sd1;
  assign dq_sum = 27'(diag_sum) - 27'(signed'({1'b0, rho})) + 27'sd1;

  always_ff @(posedge clk_out) begin
    jac_cos <= sat18(signed'(x));
    jac_sigma <= {product_sat, sigma_re};
    jac_diag_p_out <= sat24(dp_sum >>> 1);
    jac_diag_q_out <= sat24(dq_sum >>> 1);
  end

  assign ph_phase = z[19:0];

  function automatic logic signed [17:0] sat18(input logic signed [26:0] value);
    if (value > 27'sd131071) begin
      return 18'sd131071;
    end
    if (value < -27'sd131072) begin
      return -18'sd131072;
    end
    return value[17:0];
  endfunction

  function automatic logic signed [23:0] sat24(input logic signed [26:0] value);
    if (value > 27'sd8388607) begin
      return 24'sd8388607;
    end
    if (value < -27'sd8388608) begin
      return -24'sd8388608;
    end
    return value[23:0];
  endfunction

`ifndef SYNTHESIS
  // LATENCY AND OVERLAP CHECKS
  logic [JAC_LATENCY:1] jac_trail;
  logic [PH_LATENCY:1] ph_trail;

  always_ff @(posedge clk) begin
    if (rst) begin
      jac_trail <= '0;
      ph_trail <= '0;
    end else begin
      jac_trail <= {jac_trail[JAC_LATENCY-1:1], jac_start};
      ph_trail <= {ph_trail[PH_LATENCY-1:1], ph_start};
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      a_jac_latency: assert (jac_done == jac_trail[JAC_LATENCY])
        else $error("jac_done is not %0d cycles after jac_start", JAC_LATENCY);
      a_ph_latency: assert (ph_done == ph_trail[PH_LATENCY])
        else $error("ph_done is not %0d cycles after ph_start", PH_LATENCY);
      a_start_idle: assert (!start || !active || last_step)
        else $error("angle start while an operation runs");
      a_one_start: assert (!(jac_start && ph_start))
        else $error("jac_start and ph_start in one cycle");
    end
  end
`endif

endmodule
