// Register file of the eigen engine, holding A and V with ports aligned to the lanes.
module ocsi_regfile #(
  parameter int LANES = 4,
  localparam int GROUP_W = (LANES == 4) ? 1 : 2
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic [2:0]          beams,          // L, maps quantizer indices to rows
  input  logic                eig_active,     // lane read ports belong to the eigen engine

  // LANE READ PORTS, ADDRESS SHARED BY THE LANES
  input  logic [LANES-1:0]       rd_en,
  input  logic                   rd_sel_v,
  input  logic [GROUP_W-1:0]     rd_group,       // row LANES * group + lane
  input  logic [2:0]             rd_col,
  input  logic                   rd_raw,         // stored copy, no Hermitian lookup
  output logic [LANES-1:0][47:0] rd_data,        // the cycle after rd_en

  // LANE WRITE PORTS
  input  logic [LANES-1:0]       wr_en,
  input  logic                   wr_sel_v,
  input  logic [GROUP_W-1:0]     wr_group,
  input  logic [2:0]             wr_col,
  input  logic                   wr_track,       // A write of a Hermitian entry
  input  logic [LANES-1:0][55:0] wr_data,        // 28-bit parts
  input  logic                wr_v_clear,
  input  logic                wr_v_diag,

  // QUANTIZER READ PORT
  input  logic                qnt_sel_v,
  input  logic [2:0]          qnt_row,
  input  logic [2:0]          qnt_col,
  output logic [47:0]         qnt_data
);

  logic [47:0] a_view [8][8];
  logic [47:0] v_view [8][8];
  logic [7:0][7:0] fresh;                     // upper copy (r, c), r < c, is the current one
  logic [LANES-1:0][47:0] wr_word;

  function automatic logic [23:0] sat24(input logic [27:0] x);
    if (x[27:23] == 5'b00000 || x[27:23] == 5'b11111) begin
      return x[23:0];
    end
    return x[27] ? 24'h800000 : 24'h7fffff;
  endfunction

  // The conjugate of -2^23 saturates, as every write into the file does.
  function automatic logic [47:0] conj24(input logic [47:0] x);
    if (x[47:24] == 24'h800000) begin
      return {24'h7fffff, x[23:0]};
    end
    return {-x[47:24], x[23:0]};
  endfunction

  // WRITE DATA, ONE BUS PER LANE
  for (genvar l = 0; l < LANES; l++) begin : g_wr
    assign wr_word[l] = {sat24(wr_data[l][55:28]), sat24(wr_data[l][27:0])};
  end

  // STORAGE
  // Lane l writes the rows r with r mod LANES = l only, so each entry takes its data from one
  // lane bus. The entry gates hang below one gate that opens only in a cycle with a write, so
  // that between occasions the clock stops above the 128 entry gates as well.
  logic store_en;
  logic store_clk;

  assign store_en = (|wr_en) | wr_v_clear | wr_v_diag;

  ocsi_icg u_icg_store (.clk(clk), .enable(store_en), .test_enable(scan_en), .gated_clk(store_clk));

  for (genvar r = 0; r < 8; r++) begin : g_row
    for (genvar c = 0; c < 8; c++) begin : g_col
      logic a_we;
      logic v_we;
      logic a_clk;
      logic v_clk;
      logic [47:0] a_q;
      logic [47:0] v_q;

      assign a_we = wr_en[r % LANES] & ~wr_sel_v & (wr_group == GROUP_W'(r / LANES)) & (wr_col == 3'(c));
      assign v_we = (wr_en[r % LANES] & wr_sel_v & (wr_group == GROUP_W'(r / LANES)) & (wr_col == 3'(c)))
                    | wr_v_clear
                    | (wr_v_diag & (r == c));

      ocsi_icg u_icg_a (.clk(store_clk), .enable(a_we), .test_enable(scan_en), .gated_clk(a_clk));
      ocsi_icg u_icg_v (.clk(store_clk), .enable(v_we), .test_enable(scan_en), .gated_clk(v_clk));

      // Entries hold the complement because the library flip-flop has only an inverted output,
      // which then feeds the read multiplexers without an inverter.
      always_ff @(posedge a_clk) begin
        a_q <= ~wr_word[r % LANES];
      end

      always_ff @(posedge v_clk) begin
        v_q <= ~wr_word[r % LANES];
      end

      assign a_view[r][c] = ~a_q;
      assign v_view[r][c] = ~v_q;
    end
  end

  // CURRENT COPY OF EACH HERMITIAN PAIR
  // Only the lane that owns a row writes it, so a Jacobi update leaves the mirrored entries
  // stale. A flag per pair tells which of the two stored copies holds the value.
  logic fresh_en;
  logic fresh_clk;

  assign fresh_en = wr_track & ~wr_sel_v & (|wr_en);

  ocsi_icg u_icg_fresh (.clk(clk), .enable(fresh_en), .test_enable(scan_en), .gated_clk(fresh_clk));

  for (genvar r = 0; r < 8; r++) begin : g_fresh_row
    for (genvar c = 0; c < 8; c++) begin : g_fresh_col
      if (r < c) begin : g_upper
        logic set_upper;
        logic set_lower;
        logic fresh_q;

        assign set_upper = wr_en[r % LANES] & (wr_group == GROUP_W'(r / LANES)) & (wr_col == 3'(c));
        assign set_lower = wr_en[c % LANES] & (wr_group == GROUP_W'(c / LANES)) & (wr_col == 3'(r));

        always_ff @(posedge fresh_clk) begin
          fresh_q <= set_upper | (fresh_q & ~set_lower);
        end

        assign fresh[r][c] = fresh_q;
      end else begin : g_none
        assign fresh[r][c] = 1'b0;
      end
    end
  end

  // QUANTIZER ADDRESS
  // While the eigen engine is idle the quantizer address drives the lane ports directly, and
  // only the lane that owns the addressed row captures. The stored row copy and the mirrored
  // copy are both captured, and the fresh-copy flag picks one after the registers.
  logic [2:0] qnt_prow;
  logic [2:0] qnt_pcol;
  logic [1:0] qnt_lane;
  logic [1:0] qnt_lane_q;
  logic [7:0][2:0] index_map;
  logic map_clk;

  // row of each matrix index, kept in registers to keep the subtraction out of the read path
  ocsi_icg u_icg_map (.clk(clk), .enable(eig_active | rst), .test_enable(scan_en), .gated_clk(map_clk));

  always_ff @(posedge map_clk) begin
    for (int k = 0; k < 8; k++) begin
      index_map[k] <= ocsi_pkg::matrix_row(LANES, 4'(k), rst ? 3'd4 : beams);
    end
  end

  assign qnt_prow = index_map[qnt_row];
  assign qnt_pcol = index_map[qnt_col];
  assign qnt_lane = ocsi_pkg::row_lane(LANES, qnt_prow);

  always_ff @(posedge clk) begin
    if (rst) begin
      qnt_lane_q <= 2'd0;
    end else if (!eig_active) begin
      qnt_lane_q <= qnt_lane;
    end
  end

  // LANE READ MULTIPLEXERS
  // Lane l reaches its own rows of A and V, and the same columns of A. The column reach
  // returns the conjugate of the mirrored copy when the row copy is stale.
  logic sel_v;
  logic [GROUP_W-1:0] group;
  logic raw;
  logic [2:0] col;
  logic [LANES-1:0] lane_en;

  always_comb begin
    if (eig_active) begin
      sel_v = rd_sel_v;
      group = rd_group;
      col = rd_col;
      raw = rd_raw;
      lane_en = rd_en;
    end else begin
      sel_v = qnt_sel_v;
      group = GROUP_W'(ocsi_pkg::row_group(LANES, qnt_prow));
      col = qnt_pcol;
      raw = 1'b1;
      lane_en = LANES'(1) << qnt_lane;
    end
  end

  logic [LANES-1:0][47:0] mirror_word;
  logic [LANES-1:0][47:0] row_data;

  for (genvar l = 0; l < LANES; l++) begin : g_rd
    logic [3:0] row_wide;
    logic [2:0] row;
    logic upper_fresh;
    logic own_row;
    logic [47:0] row_word;
    logic [47:0] col_word;
    logic rd_clk;
    logic [47:0] rd_q;
    logic conj_q;

    // Group 2 has no row for lane 2 at three lanes, and that lane is never enabled there.
    assign row_wide = 4'(LANES) * 4'(group) + 4'(l);
    assign row = (row_wide > 4'd7) ? 3'(l) : row_wide[2:0];
    assign upper_fresh = (row < col) ? fresh[row][col] : fresh[col][row];
    assign own_row = sel_v | raw | (row == col) | ((row < col) == upper_fresh);
    assign row_word = sel_v ? v_view[row][col] : a_view[row][col];
    assign col_word = a_view[col][row];

    ocsi_icg u_icg_rd (.clk(clk), .enable(lane_en[l]), .test_enable(scan_en), .gated_clk(rd_clk));

    always_ff @(posedge rd_clk) begin
      rd_q <= own_row ? row_word : col_word;
      conj_q <= ~own_row;
    end

    assign mirror_word[l] = col_word;
    assign row_data[l] = rd_q;
    assign rd_data[l] = conj_q ? conj24(rd_q) : rd_q;
  end

  // QUANTIZER DATA
  logic qnt_upper;
  logic qnt_fresh;
  logic qnt_own_d;
  logic qnt_clk;
  logic qnt_own_q;
  logic [47:0] qnt_mirror_q;

  assign qnt_upper = qnt_prow < qnt_pcol;
  assign qnt_fresh = qnt_upper ? fresh[qnt_prow][qnt_pcol] : fresh[qnt_pcol][qnt_prow];
  assign qnt_own_d = qnt_sel_v | (qnt_prow == qnt_pcol) | (qnt_upper == qnt_fresh);

  ocsi_icg u_icg_qnt (.clk(clk), .enable(~eig_active), .test_enable(scan_en), .gated_clk(qnt_clk));

  // qnt_lane is a row number modulo LANES, and qnt_lane_q resets to 0 and loads only
  // qnt_lane, so both select a lane below LANES.
  always_ff @(posedge qnt_clk) begin
    qnt_own_q <= qnt_own_d;
    qnt_mirror_q <= mirror_word[qnt_lane];
  end

  assign qnt_data = qnt_own_q ? row_data[qnt_lane_q] : conj24(qnt_mirror_q);

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (!rst) begin
      a_qnt_lane_range: assert (int'(qnt_lane) < LANES)
        else $error("quantizer mirror read from lane %0d of %0d", qnt_lane, LANES);
      a_qnt_lane_q_range: assert (int'(qnt_lane_q) < LANES)
        else $error("quantizer row read from lane %0d of %0d", qnt_lane_q, LANES);
    end
  end
`endif

endmodule
