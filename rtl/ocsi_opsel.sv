// Operand select and operand registers of the lanes.
module ocsi_opsel #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [1:0]       lane_owner,     // 0 intake, 1 beam power, 2 eigen engine

  // covariance terms from the intake
  input  logic             issue_valid,
  input  logic [1:0]       issue_held,     // lanes that take the previous entry's last antennas
  input  logic [95:0]      sample_row,     // slot i, four antennas
  input  logic [95:0]      sample_column,  // slot j, four antennas

  // beam power terms
  input  logic             beam_valid,
  input  logic             beam_first,
  input  logic             beam_last,
  input  logic             beam_power_term, // 0 y term, 1 p term
  input  logic [LANES-1:0][31:0] beam_coef, // per lane w[j] or w[i], {im, re} 16-bit
  input  logic [35:0]      cov_rd_data,    // normalized covariance, broadcast

  // eigen port
  input  logic [LANES-1:0]       eig_valid,
  input  logic                   eig_first,
  input  logic                   eig_last,
  input  logic [4:0]             eig_shift,
  input  logic [LANES-1:0][47:0] eig_a,
  input  logic [LANES-1:0][35:0] eig_b,

  // lane operands
  output logic [LANES-1:0]       op_valid,
  output logic [LANES-1:0]       op_first,
  output logic [LANES-1:0]       op_last,
  output logic [LANES-1:0][4:0]  op_shift,
  output logic [LANES-1:0][47:0] op_a,
  output logic [LANES-1:0][35:0] op_b
);

  localparam logic [1:0] OWNER_INTAKE = 2'd0;
  localparam logic [1:0] OWNER_BEAM = 2'd1;
  localparam logic [1:0] OWNER_EIGEN = 2'd2;

  localparam logic [4:0] BEAM_SHIFT = 5'd14;

  // INTAKE PRODUCTS
  // At three lanes the lowest issue_held lanes take the last antennas of the
  // entry issued in the cycle before, from a copy of its samples, and the
  // other lanes take the first antennas of the entry issued now.
  logic [LANES-1:0][23:0] product_row;
  logic [LANES-1:0][23:0] product_column;
  logic [LANES-1:0]       product_valid;

  if (LANES == 4) begin : g_whole_entries
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign product_row[lane] = sample_row[24 * lane +: 24];
      assign product_column[lane] = sample_column[24 * lane +: 24];
      assign product_valid[lane] = issue_valid;
    end
  end else begin : g_product_stream
    logic        held_clk;
    logic [95:24] held_row;     // antennas 1 to 3
    logic [95:24] held_column;

    ocsi_icg u_held_gate (
      .clk         (clk),
      .enable      (issue_valid),
      .test_enable (scan_en),
      .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
      held_row <= sample_row[95:24];
      held_column <= sample_column[95:24];
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      always_comb begin
        product_row[lane] = sample_row[24 * lane +: 24];
        product_column[lane] = sample_column[24 * lane +: 24];
        for (int held = 1; held < 4; held++) begin
          if (issue_held == 2'(held)) begin
            if (lane < held) begin
              product_row[lane] = held_row[24 * (4 - held + lane) +: 24];
              product_column[lane] = held_column[24 * (4 - held + lane) +: 24];
            end
            else begin
              product_row[lane] = sample_row[24 * (lane - held) +: 24];
              product_column[lane] = sample_column[24 * (lane - held) +: 24];
            end
          end
        end
      end

      assign product_valid[lane] = (2'(lane) < issue_held) | issue_valid;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    // SOURCES
    logic signed [ocsi_pkg::EST_W-1:0]  row_real;
    logic signed [ocsi_pkg::EST_W-1:0]  row_imag;
    logic signed [ocsi_pkg::EST_W-1:0]  column_real;
    logic signed [ocsi_pkg::EST_W-1:0]  column_imag;
    logic signed [ocsi_pkg::NORM_W-1:0] gram_real;
    logic signed [ocsi_pkg::NORM_W-1:0] gram_imag;
    logic signed [ocsi_pkg::COEF_W-1:0] coef_real;
    logic signed [ocsi_pkg::COEF_W-1:0] coef_imag;
    logic [47:0]        stored_y;

    assign row_real = product_row[lane][11:0];
    assign row_imag = product_row[lane][23:12];
    assign column_real = product_column[lane][11:0];
    assign column_imag = product_column[lane][23:12];
    assign gram_real = cov_rd_data[17:0];
    assign gram_imag = cov_rd_data[35:18];
    assign coef_real = beam_coef[lane][15:0];
    assign coef_imag = beam_coef[lane][31:16];

    // y of lanes 0 and 1 comes from slot 2i, of lanes 2 and 3 from slot 2i+1
    // in the row register
    if (lane < 2) begin : g_y_column
      assign stored_y = sample_column[48 * lane +: 48];
    end
    else begin : g_y_row
      assign stored_y = sample_row[48 * (lane - 2) +: 48];
    end

    // SELECT
    logic               next_valid;
    logic               next_first;
    logic               next_last;
    logic [4:0]         next_shift;
    logic [47:0]        next_a;
    logic signed [17:0] b_real;
    logic signed [17:0] b_imag;
    logic               b_conjugate;

    always_comb begin
      next_valid = 1'b0;
      next_first = 1'b1;
      next_last = 1'b1;
      next_shift = 5'd0;
      // intake: x[i][j] takes conj(h[i][a]) h[j][a], operand A from slot j
      // and the conjugated operand B from slot i
      next_a = {{12{column_imag[11]}}, column_imag, {12{column_real[11]}}, column_real};
      b_real = 18'(row_real);
      b_imag = 18'(row_imag);
      b_conjugate = 1'b1;
      case (lane_owner)
        OWNER_INTAKE: begin
          next_valid = product_valid[lane];
        end
        OWNER_BEAM: begin
          next_valid = beam_valid;
          next_first = beam_first;
          next_last = beam_last;
          next_shift = BEAM_SHIFT;
          b_real = 18'(coef_real);
          b_imag = 18'(coef_imag);
          b_conjugate = beam_power_term;
          if (beam_power_term) begin
            next_a = stored_y;
          end
          else begin
            next_a = {{6{gram_imag[17]}}, gram_imag, {6{gram_real[17]}}, gram_real};
          end
        end
        OWNER_EIGEN: begin
          next_valid = eig_valid[lane];
          next_first = eig_first;
          next_last = eig_last;
          next_shift = eig_shift;
          next_a = eig_a[lane];
          b_real = eig_b[lane][17:0];
          b_imag = eig_b[lane][35:18];
          b_conjugate = 1'b0;
        end
        default: begin
          next_valid = 1'b0;
        end
      endcase
    end

    logic signed [17:0] next_b_imag;

    assign next_b_imag = b_conjugate ? -b_imag : b_imag;

    // OPERAND REGISTERS
    // Operands are held while the lane is idle, so the multipliers do not toggle.
    logic operand_clk;

    ocsi_icg u_operand_gate (
      .clk         (clk),
      .enable      (next_valid),
      .test_enable (scan_en),
      .gated_clk   (operand_clk)
    );

    logic        first_value;
    logic        last_value;
    logic [4:0]  shift_value;
    logic [47:0] a_value;
    logic [35:0] b_value;
    logic        valid_value;

    always_ff @(posedge operand_clk) begin
      first_value <= next_first;
      last_value <= next_last;
      shift_value <= next_shift;
      a_value <= next_a;
      b_value <= {next_b_imag, b_real};
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        valid_value <= 1'b0;
      end
      else begin
        valid_value <= next_valid;
      end
    end

    assign op_valid[lane] = valid_value;
    assign op_first[lane] = first_value;
    assign op_last[lane] = last_value;
    assign op_shift[lane] = shift_value;
    assign op_a[lane] = a_value;
    assign op_b[lane] = b_value;

  end

endmodule
