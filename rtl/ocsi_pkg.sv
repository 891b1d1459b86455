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

endpackage
