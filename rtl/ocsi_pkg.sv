// Shared configuration type and sizes of the Ouidah-CSI block.
package ocsi_pkg;

  // CONFIG register image, bits as in the register map, plus CTRL.ENABLE
  typedef struct packed {
    logic       enable;        // CTRL bit 0
    logic [8:0] first_prb;     // CONFIG 24:16
    logic [1:0] subband_code;  // CONFIG 12:11, 4 << code PRBs
    logic [4:0] num_subbands;  // CONFIG 10:6
    logic       rank2;         // CONFIG 5
    logic [2:0] beams;         // CONFIG 4:2
    logic [1:0] layout;        // CONFIG 1:0
  } cfg_t;

  localparam int CFG_W = $bits(cfg_t);

  // LAYOUT CODES
  localparam logic [1:0] LAYOUT_4X2 = 2'd0;
  localparam logic [1:0] LAYOUT_8X1 = 2'd1;
  localparam logic [1:0] LAYOUT_2X2 = 2'd2;
  localparam logic [1:0] LAYOUT_4X1 = 2'd3;

  // MEMORY MAP OF THE COVARIANCE BANKS
  localparam int NUM_BANKS = 6;
  localparam int SUBBAND_WORDS = 68;
  localparam int WIDEBAND_BASE = 204;

  // ARITHMETIC WIDTHS
  localparam int EST_W = 12;     // estimate part, Q1.11
  localparam int COV_W = 32;     // covariance entry part
  localparam int NORM_W = 18;    // normalized covariance part
  localparam int COEF_W = 16;    // grid coefficient part, Q1.14
  localparam int MAT_W = 24;     // register-file entry part
  localparam int ROT_W = 18;     // c and sigma parts, Q1.16
  localparam int ANGLE_W = 20;   // binary angle, full turn 2^20

  // FIXED LATENCIES BETWEEN UNITS
  localparam int LANE_LATENCY = 5;     // last term at the operand select to lane result
  localparam int COV_RD_LATENCY = 4;   // normalized covariance request to data
  localparam int GRID_RD_LATENCY = 3;  // grid read request to data

  // REGISTER FILE ROWS
  // Beam l of polarization t sits in row lanes * t + l. Where L exceeds the
  // lane count, the remaining beams follow from row 2 * lanes on, one row per
  // polarization, so that the rows of one pass and polarization share a group.
  function automatic logic [2:0] beam_row(input int lanes, input logic pol, input logic [1:0] beam);
    if (int'(beam) < lanes) begin
      return 3'(lanes * int'(pol) + int'(beam));
    end
    return 3'(2 * lanes + 2 * (int'(beam) - lanes) + int'(pol));
  endfunction

  // row of matrix index k, whose polarization is k div L
  function automatic logic [2:0] matrix_row(input int lanes, input logic [3:0] k, input logic [2:0] beams);
    logic pol;
    logic [3:0] beam;
    pol = k >= {1'b0, beams};
    beam = pol ? k - {1'b0, beams} : k;
    return beam_row(lanes, pol, beam[1:0]);
  endfunction

  // lane l owns the rows r with r mod lanes = l, in group r div lanes
  function automatic logic [1:0] row_lane(input int lanes, input logic [2:0] row);
    return 2'(int'(row) % lanes);
  endfunction

  function automatic logic [1:0] row_group(input int lanes, input logic [2:0] row);
    return 2'(int'(row) / lanes);
  endfunction

endpackage
