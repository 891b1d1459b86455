// Complex multiply-accumulate lane with a rounded and saturated result.
module ocsi_lane (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          op_valid,   // registered operands from the operand select
  input  logic                          op_first,
  input  logic                          op_last,
  input  logic [4:0]                    op_shift,
  input  logic [2*ocsi_pkg::MAT_W-1:0]  op_a,       // {im, re} 24-bit parts
  input  logic [2*ocsi_pkg::ROT_W-1:0]  op_b,       // {im, re} 18-bit parts
  output logic                          result_valid,
  output logic [55:0]                   result      // {im, re} 28-bit parts
);

  // CONTROL PIPELINE
  logic       product_valid;
  logic       product_first;
  logic       product_last;
  logic [4:0] product_shift;
  logic       term_valid;
  logic       term_first;
  logic       term_last;
  logic [4:0] term_shift;
  logic       sum_done;
  logic [4:0] sum_shift;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
      term_valid <= 1'b0;
      sum_done <= 1'b0;
      result_valid <= 1'b0;
    end
    else begin
      product_valid <= op_valid;
      term_valid <= product_valid;
      sum_done <= term_valid & term_last;
      result_valid <= sum_done;
    end
  end

  // PARTIAL PRODUCTS
  // Operand B is split into a signed upper half and an unsigned lower half,
  // so that each stage holds a 24 x 10 product and no stage needs the full
  // 24 x 18 tree.
  logic signed [ocsi_pkg::MAT_W-1:0] a_real;
  logic signed [ocsi_pkg::MAT_W-1:0] a_imag;
  logic signed [8:0]  b_real_high;
  logic signed [8:0]  b_imag_high;
  logic signed [9:0]  b_real_low;
  logic signed [9:0]  b_imag_low;

  assign a_real = op_a[23:0];
  assign a_imag = op_a[47:24];
  assign b_real_high = op_b[17:9];
  assign b_imag_high = op_b[35:27];
  assign b_real_low = {1'b0, op_b[8:0]};
  assign b_imag_low = {1'b0, op_b[26:18]};

  logic product_clk;
  logic signed [34:0] real_low;
  logic signed [33:0] real_high;
  logic signed [34:0] imag_low;
  logic signed [33:0] imag_high;

  ocsi_icg u_product_gate (
    .clk         (clk),
    .enable      (op_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    real_low <= 35'(a_real * b_real_low) - 35'(a_imag * b_imag_low);
    real_high <= 34'(a_real * b_real_high) - 34'(a_imag * b_imag_high);
    imag_low <= 35'(a_real * b_imag_low) + 35'(a_imag * b_real_low);
    imag_high <= 34'(a_real * b_imag_high) + 34'(a_imag * b_real_high);
    product_first <= op_first;
    product_last <= op_last;
    product_shift <= op_shift;
  end

  // COMPLEX PRODUCT
  // The first term of a sum carries the rounding constant 2^(shift-1), so
  // that the result stage only shifts and saturates.
  logic               term_clk;
  logic signed [43:0] term_real;
  logic signed [43:0] term_imag;
  logic signed [43:0] round_constant;

  always_comb begin
    round_constant = '0;
    if (product_first & (product_shift != 5'd0)) begin
      round_constant[6'(product_shift) - 6'd1] = 1'b1;
    end
  end

  ocsi_icg u_term_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (term_clk)
  );

  always_ff @(posedge term_clk) begin
    term_real <= (44'(real_high) <<< 9) + 44'(real_low) + round_constant;
    term_imag <= (44'(imag_high) <<< 9) + 44'(imag_low) + round_constant;
    term_first <= product_first;
    term_last <= product_last;
    term_shift <= product_shift;
  end

  // ACCUMULATION
  logic               sum_clk;
  logic signed [47:0] sum_real;
  logic signed [47:0] sum_imag;
  logic signed [47:0] base_real;
  logic signed [47:0] base_imag;

  assign base_real = term_first ? '0 : sum_real;
  assign base_imag = term_first ? '0 : sum_imag;

  ocsi_icg u_sum_gate (
    .clk         (clk),
    .enable      (term_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_real <= base_real + 48'(term_real);
    sum_imag <= base_imag + 48'(term_imag);
    if (term_first) begin
      sum_shift <= term_shift;
    end
  end

  // SHIFT AND SATURATION
  logic               result_clk;
  logic signed [47:0] shifted_real;
  logic signed [47:0] shifted_imag;

  assign shifted_real = sum_real >>> sum_shift;
  assign shifted_imag = sum_imag >>> sum_shift;

  function automatic logic [27:0] saturate28(input logic signed [47:0] value);
    if (value > 48'sd134217727) begin
      return 28'h7ff_ffff;
    end
    if (value < -48'sd134217728) begin
      return 28'h800_0000;
    end
    return value[27:0];
  endfunction

  ocsi_icg u_result_gate (
    .clk         (clk),
    .enable      (sum_done),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result <= {saturate28(shifted_imag), saturate28(shifted_real)};
  end

`ifndef SYNTHESIS
  // The shift of a sum is taken from its first term.
  logic [4:0] operand_shift;

  always_ff @(posedge clk) begin
    if (op_valid & op_first) begin
      operand_shift <= op_shift;
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      a_shift_held: assert (!(op_valid && !op_first && (op_shift != operand_shift)))
        else $error("lane shift changes within a sum");
    end
  end
`endif

endmodule
