// Type II CSI codebook searcher, top level.
module ouidah_csi #(
  parameter int LANES = 3                // complex multiply-accumulate lanes, 3 or 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // estimate stream
  input  logic         est_valid,
  output logic         est_ready,
  input  logic [95:0]  est_data,
  input  logic [3:0]   est_port,
  input  logic [8:0]   est_prb,
  input  logic         est_last,

  // report stream
  output logic         rpt_valid,
  input  logic         rpt_ready,
  output logic [63:0]  rpt_data,
  output logic         rpt_first,
  output logic         rpt_last,

  // AHB-Lite slave
  input  logic         ahb_hsel,
  input  logic [12:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  // scan
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,       // chains are stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  assign scan_out = '0;

  // The single-port bank of a subband takes a read and a write for every two
  // entries, 136 cycles a PRB at 16 ports, so more lanes than four could not
  // shorten the PRB time.
  if ((LANES != 3) && (LANES != 4)) begin : g_lanes_check
    $fatal(1, "LANES is %0d; the design supports 3 or 4 lanes", LANES);
  end

  localparam int GROUP_W = (LANES == 4) ? 1 : 2;

  // RESETS
  logic rst;
  logic hrst;

  ocsi_rst_sync u_rst_sync_core (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst      (rst)
  );

  ocsi_rst_sync u_rst_sync_fabric (
    .clk      (hclk),
    .rst_n_in (hresetn),
    .rst      (hrst)
  );

  // CONFIGURATION AND STATUS
  logic           cfg_req;
  logic           cfg_ack;
  ocsi_pkg::cfg_t cfg_data;
  logic           cfg_dirty;
  ocsi_pkg::cfg_t cfg;
  logic           core_busy;
  logic           frame_err;
  logic           frame_err_toggle;

  // GRID TABLE
  logic           grid_req;
  logic [7:0]     grid_addr;
  logic [127:0]   grid_data;
  logic           grid_done;
  logic           grid_accept;
  logic           table_in_use;
  logic           first_beat_accept;
  logic           grid_rd_en;
  logic [7:0]     grid_rd_addr;
  logic [127:0]   grid_rd_data;

  // SEQUENCE
  logic           can_start;
  logic           acc_done;
  logic           wb_start;
  logic           wb_done;
  logic           norm_start;
  logic           norm_done;
  logic           cov_wideband;
  logic [4:0]     cov_subband;
  logic [1:0]     cov_owner;
  logic           beam_start;
  logic           beam_done;
  logic [1:0]     lane_owner;
  logic           y_mode;
  logic           eig_start;
  logic           eig_done;
  logic           quant_start;
  logic           quant_wideband;
  logic [4:0]     quant_subband;
  logic           quant_done;
  logic           report_commit;
  logic           report_empty;

  // INTAKE
  logic           issue_valid;
  logic [7:0]     issue_entry;
  logic [4:0]     issue_subband;
  logic           issue_first;
  logic [1:0]     issue_held;
  logic [95:0]    sample_row;
  logic [95:0]    sample_column;

  // COVARIANCE READS
  logic           beam_cov_rd;
  logic [3:0]     beam_cov_i;
  logic [3:0]     beam_cov_j;
  logic           eig_cov_rd;
  logic [3:0]     eig_cov_i;
  logic [3:0]     eig_cov_j;
  logic [35:0]    cov_rd_data;

  // BEAM POWER
  logic             beam_valid;
  logic             beam_first;
  logic             beam_last;
  logic             beam_power_term;
  logic [LANES-1:0][31:0] beam_coef;
  logic             y_write;
  logic [2:0]       y_write_index;
  logic [191:0]     y_write_data;
  logic             y_row_load;
  logic [3:0]       y_read_slot;
  logic [3:0][7:0][31:0] sel_coef;
  logic [1:0]       sel_q1;
  logic [1:0]       sel_q2;
  logic [6:0]       sel_i12;

  // LANES
  logic [LANES-1:0]       eig_valid;
  logic                   eig_first;
  logic                   eig_last;
  logic [4:0]             eig_shift;
  logic [LANES-1:0][47:0] eig_a;
  logic [LANES-1:0][35:0] eig_b;
  logic [LANES-1:0]       op_valid;
  logic [LANES-1:0]       op_first;
  logic [LANES-1:0]       op_last;
  logic [LANES-1:0][4:0]  op_shift;
  logic [LANES-1:0][47:0] op_a;
  logic [LANES-1:0][35:0] op_b;
  logic [LANES-1:0]       lane_result_valid;
  logic [LANES-1:0][55:0] lane_result;

  // EIGEN ENGINE AND ANGLE UNIT
  logic               jac_start;
  logic signed [23:0] jac_diag_p;
  logic signed [23:0] jac_diag_q;
  logic [47:0]        jac_pivot;
  logic               jac_done;
  logic signed [17:0] jac_cos;
  logic [35:0]        jac_sigma;
  logic signed [23:0] jac_diag_p_out;
  logic signed [23:0] jac_diag_q_out;
  logic                   rf_active;
  logic [LANES-1:0]       rf_rd_en;
  logic                   rf_rd_sel_v;
  logic [GROUP_W-1:0]     rf_rd_group;
  logic [2:0]             rf_rd_col;
  logic                   rf_rd_raw;
  logic [LANES-1:0][47:0] rf_rd_data;
  logic [LANES-1:0]       rf_wr_en;
  logic                   rf_wr_sel_v;
  logic [GROUP_W-1:0]     rf_wr_group;
  logic [2:0]             rf_wr_col;
  logic                   rf_wr_track;
  logic [LANES-1:0][55:0] rf_wr_data;
  logic               rf_wr_v_clear;
  logic               rf_wr_v_diag;

  // QUANTIZER AND REPORT
  logic               qnt_sel_v;
  logic [2:0]         qnt_row;
  logic [2:0]         qnt_col;
  logic [47:0]        qnt_data;
  logic               ph_start;
  logic [47:0]        ph_value;
  logic               ph_done;
  logic [19:0]        ph_phase;
  logic               pack_wr_en;
  logic [4:0]         pack_wr_addr;
  logic [63:0]        pack_wr_data;

  // FABRIC SIDE
  ocsi_ahb u_ahb (
    .hclk             (hclk),
    .hrst             (hrst),
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_hburst       (ahb_hburst),
    .ahb_hprot        (ahb_hprot),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .cfg_req          (cfg_req),
    .cfg_ack          (cfg_ack),
    .cfg_data         (cfg_data),
    .cfg_dirty        (cfg_dirty),
    .grid_req         (grid_req),
    .grid_addr        (grid_addr),
    .grid_data        (grid_data),
    .grid_done        (grid_done),
    .grid_accept      (grid_accept),
    .core_busy        (core_busy),
    .frame_err_toggle (frame_err_toggle)
  );

  ocsi_grid u_grid (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .grid_req          (grid_req),
    .grid_addr         (grid_addr),
    .grid_data         (grid_data),
    .grid_done         (grid_done),
    .grid_accept       (grid_accept),
    .table_in_use      (table_in_use),
    .first_beat_accept (first_beat_accept),
    .rd_en             (grid_rd_en),
    .rd_addr           (grid_rd_addr),
    .rd_data           (grid_rd_data)
  );

  // CORE BRANCH CLOCK GATE
  // The tree above the units' own gates stops between occasions. Intake,
  // grid, fabric interface and sequencer stay on clk, since they answer the
  // ports at any time.
  logic core_clock_on;
  logic core_clk;

  ocsi_icg u_core_branch_gate (
    .clk         (clk),
    .enable      (core_clock_on),
    .test_enable (scan_en),
    .gated_clk   (core_clk)
  );

  // SEQUENCER
  ocsi_seq u_seq (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .cfg_req           (cfg_req),
    .cfg_ack           (cfg_ack),
    .cfg_data          (cfg_data),
    .cfg_dirty         (cfg_dirty),
    .cfg               (cfg),
    .can_start         (can_start),
    .est_ready         (est_ready),
    .first_beat_accept (first_beat_accept),
    .acc_done          (acc_done),
    .core_busy         (core_busy),
    .table_in_use      (table_in_use),
    .core_clock_on     (core_clock_on),
    .wb_start          (wb_start),
    .wb_done           (wb_done),
    .norm_start        (norm_start),
    .norm_done         (norm_done),
    .cov_wideband      (cov_wideband),
    .cov_subband       (cov_subband),
    .cov_owner         (cov_owner),
    .beam_start        (beam_start),
    .beam_done         (beam_done),
    .lane_owner        (lane_owner),
    .y_mode            (y_mode),
    .eig_start         (eig_start),
    .eig_done          (eig_done),
    .quant_start       (quant_start),
    .quant_wideband    (quant_wideband),
    .quant_subband     (quant_subband),
    .quant_done        (quant_done),
    .report_commit     (report_commit),
    .report_empty      (report_empty)
  );

  // INTAKE
  ocsi_intake #(
    .LANES (LANES)
  ) u_intake (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .est_valid         (est_valid),
    .est_ready         (est_ready),
    .est_data          (est_data),
    .est_port          (est_port),
    .est_prb           (est_prb),
    .est_last          (est_last),
    .cfg               (cfg),
    .can_start         (can_start),
    .first_beat_accept (first_beat_accept),
    .acc_done          (acc_done),
    .frame_err         (frame_err),
    .frame_err_toggle  (frame_err_toggle),
    .issue_valid       (issue_valid),
    .issue_entry       (issue_entry),
    .issue_subband     (issue_subband),
    .issue_first       (issue_first),
    .issue_held        (issue_held),
    .sample_row        (sample_row),
    .sample_column     (sample_column),
    .y_mode            (y_mode),
    .y_write           (y_write),
    .y_write_index     (y_write_index),
    .y_write_data      (y_write_data),
    .y_row_load        (y_row_load),
    .y_read_slot       (y_read_slot)
  );

  // COVARIANCE BANKS
  ocsi_cov_banks #(
    .LANES (LANES)
  ) u_cov_banks (
    .clk           (core_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .cfg           (cfg),
    .issue_valid   (issue_valid),
    .issue_entry   (issue_entry),
    .issue_subband (issue_subband),
    .issue_first   (issue_first),
    .issue_held    (issue_held),
    .lane_result   (lane_result),
    .wb_start      (wb_start),
    .wb_done       (wb_done),
    .norm_start    (norm_start),
    .norm_done     (norm_done),
    .cov_wideband  (cov_wideband),
    .cov_subband   (cov_subband),
    .cov_owner     (cov_owner),
    .beam_cov_rd   (beam_cov_rd),
    .beam_cov_i    (beam_cov_i),
    .beam_cov_j    (beam_cov_j),
    .eig_cov_rd    (eig_cov_rd),
    .eig_cov_i     (eig_cov_i),
    .eig_cov_j     (eig_cov_j),
    .cov_rd_data   (cov_rd_data)
  );

  // LANES
  ocsi_opsel #(
    .LANES (LANES)
  ) u_opsel (
    .clk             (core_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .lane_owner      (lane_owner),
    .issue_valid     (issue_valid),
    .issue_held      (issue_held),
    .sample_row      (sample_row),
    .sample_column   (sample_column),
    .beam_valid      (beam_valid),
    .beam_first      (beam_first),
    .beam_last       (beam_last),
    .beam_power_term (beam_power_term),
    .beam_coef       (beam_coef),
    .cov_rd_data     (cov_rd_data),
    .eig_valid       (eig_valid),
    .eig_first       (eig_first),
    .eig_last        (eig_last),
    .eig_shift       (eig_shift),
    .eig_a           (eig_a),
    .eig_b           (eig_b),
    .op_valid        (op_valid),
    .op_first        (op_first),
    .op_last         (op_last),
    .op_shift        (op_shift),
    .op_a            (op_a),
    .op_b            (op_b)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    ocsi_lane u_lane (
      .clk          (core_clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .op_valid     (op_valid[lane]),
      .op_first     (op_first[lane]),
      .op_last      (op_last[lane]),
      .op_shift     (op_shift[lane]),
      .op_a         (op_a[lane]),
      .op_b         (op_b[lane]),
      .result_valid (lane_result_valid[lane]),
      .result       (lane_result[lane])
    );
  end

  // BEAM POWER AND SELECTION
  ocsi_beam_sel #(
    .LANES (LANES)
  ) u_beam_sel (
    .clk             (core_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .cfg             (cfg),
    .beam_start      (beam_start),
    .beam_done       (beam_done),
    .grid_rd_en      (grid_rd_en),
    .grid_rd_addr    (grid_rd_addr),
    .grid_rd_data    (grid_rd_data),
    .beam_cov_rd     (beam_cov_rd),
    .beam_cov_i      (beam_cov_i),
    .beam_cov_j      (beam_cov_j),
    .beam_valid      (beam_valid),
    .beam_first      (beam_first),
    .beam_last       (beam_last),
    .beam_power_term (beam_power_term),
    .beam_coef       (beam_coef),
    .lane_result     (lane_result),
    .y_write         (y_write),
    .y_write_index   (y_write_index),
    .y_write_data    (y_write_data),
    .y_row_load      (y_row_load),
    .y_read_slot     (y_read_slot),
    .sel_coef        (sel_coef),
    .sel_q1          (sel_q1),
    .sel_q2          (sel_q2),
    .sel_i12         (sel_i12)
  );

  // EIGEN ENGINE
  ocsi_regfile #(
    .LANES (LANES)
  ) u_regfile (
    .clk        (core_clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .beams      (cfg.beams),
    .eig_active (rf_active),
    .rd_en      (rf_rd_en),
    .rd_sel_v   (rf_rd_sel_v),
    .rd_group   (rf_rd_group),
    .rd_col     (rf_rd_col),
    .rd_raw     (rf_rd_raw),
    .rd_data    (rf_rd_data),
    .wr_en      (rf_wr_en),
    .wr_sel_v   (rf_wr_sel_v),
    .wr_group   (rf_wr_group),
    .wr_col     (rf_wr_col),
    .wr_track   (rf_wr_track),
    .wr_data    (rf_wr_data),
    .wr_v_clear (rf_wr_v_clear),
    .wr_v_diag  (rf_wr_v_diag),
    .qnt_sel_v  (qnt_sel_v),
    .qnt_row    (qnt_row),
    .qnt_col    (qnt_col),
    .qnt_data   (qnt_data)
  );

  ocsi_eigen #(
    .LANES (LANES)
  ) u_eigen (
    .clk               (core_clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .eig_start         (eig_start),
    .eig_done          (eig_done),
    .cfg               (cfg),
    .sel_coef          (sel_coef),
    .eig_cov_rd        (eig_cov_rd),
    .eig_cov_i         (eig_cov_i),
    .eig_cov_j         (eig_cov_j),
    .cov_rd_data       (cov_rd_data),
    .eig_valid         (eig_valid),
    .eig_first         (eig_first),
    .eig_last          (eig_last),
    .eig_shift         (eig_shift),
    .eig_a             (eig_a),
    .eig_b             (eig_b),
    .lane_result_valid (lane_result_valid),
    .lane_result       (lane_result),
    .jac_start         (jac_start),
    .jac_diag_p        (jac_diag_p),
    .jac_diag_q        (jac_diag_q),
    .jac_pivot         (jac_pivot),
    .jac_done          (jac_done),
    .jac_cos           (jac_cos),
    .jac_sigma         (jac_sigma),
    .jac_diag_p_out    (jac_diag_p_out),
    .jac_diag_q_out    (jac_diag_q_out),
    .rf_active         (rf_active),
    .rf_rd_en          (rf_rd_en),
    .rf_rd_sel_v       (rf_rd_sel_v),
    .rf_rd_group       (rf_rd_group),
    .rf_rd_col         (rf_rd_col),
    .rf_rd_raw         (rf_rd_raw),
    .rf_rd_data        (rf_rd_data),
    .rf_wr_en          (rf_wr_en),
    .rf_wr_sel_v       (rf_wr_sel_v),
    .rf_wr_group       (rf_wr_group),
    .rf_wr_col         (rf_wr_col),
    .rf_wr_track       (rf_wr_track),
    .rf_wr_data        (rf_wr_data),
    .rf_wr_v_clear     (rf_wr_v_clear),
    .rf_wr_v_diag      (rf_wr_v_diag)
  );

  ocsi_angle u_angle (
    .clk            (core_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .jac_start      (jac_start),
    .jac_diag_p     (jac_diag_p),
    .jac_diag_q     (jac_diag_q),
    .jac_pivot      (jac_pivot),
    .jac_done       (jac_done),
    .jac_cos        (jac_cos),
    .jac_sigma      (jac_sigma),
    .jac_diag_p_out (jac_diag_p_out),
    .jac_diag_q_out (jac_diag_q_out),
    .ph_start       (ph_start),
    .ph_value       (ph_value),
    .ph_done        (ph_done),
    .ph_phase       (ph_phase)
  );

  // QUANTIZER AND REPORT BUFFER
  ocsi_quant u_quant (
    .clk            (core_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .quant_start    (quant_start),
    .quant_wideband (quant_wideband),
    .quant_subband  (quant_subband),
    .cfg            (cfg),
    .sel_q1         (sel_q1),
    .sel_q2         (sel_q2),
    .sel_i12        (sel_i12),
    .frame_err      (frame_err),
    .quant_done     (quant_done),
    .qnt_sel_v      (qnt_sel_v),
    .qnt_row        (qnt_row),
    .qnt_col        (qnt_col),
    .qnt_data       (qnt_data),
    .ph_start       (ph_start),
    .ph_value       (ph_value),
    .ph_done        (ph_done),
    .ph_phase       (ph_phase),
    .pack_wr_en     (pack_wr_en),
    .pack_wr_addr   (pack_wr_addr),
    .pack_wr_data   (pack_wr_data)
  );

  ocsi_pack u_pack (
    .clk           (core_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .wr_en         (pack_wr_en),
    .wr_addr       (pack_wr_addr),
    .wr_data       (pack_wr_data),
    .report_commit (report_commit),
    .report_empty  (report_empty),
    .rpt_valid     (rpt_valid),
    .rpt_ready     (rpt_ready),
    .rpt_data      (rpt_data),
    .rpt_first     (rpt_first),
    .rpt_last      (rpt_last)
  );

endmodule
