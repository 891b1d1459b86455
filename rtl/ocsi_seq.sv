// Occasion sequencer with the configuration copy, phase order and unit ownership.
module ocsi_seq (
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,

  // configuration copy
  output logic           cfg_req,
  input  logic           cfg_ack,
  input  ocsi_pkg::cfg_t cfg_data,
  input  logic           cfg_dirty,
  output ocsi_pkg::cfg_t cfg,

  // intake
  output logic           can_start,
  input  logic           est_ready,
  input  logic           first_beat_accept,
  input  logic           acc_done,

  // status
  output logic           core_busy,
  output logic           table_in_use,
  output logic           core_clock_on,

  // covariance banks
  output logic           wb_start,
  input  logic           wb_done,
  output logic           norm_start,
  input  logic           norm_done,
  output logic           cov_wideband,
  output logic [4:0]     cov_subband,
  output logic [1:0]     cov_owner,

  // beam power and selection
  output logic           beam_start,
  input  logic           beam_done,

  // lanes
  output logic [1:0]     lane_owner,
  output logic           y_mode,

  // eigen engine and quantizer
  output logic           eig_start,
  input  logic           eig_done,
  output logic           quant_start,
  output logic           quant_wideband,
  output logic [4:0]     quant_subband,
  input  logic           quant_done,

  // report buffer
  output logic           report_commit,
  input  logic           report_empty
);

  localparam logic [1:0] OWNER_INTAKE = 2'd0;
  localparam logic [1:0] OWNER_BEAM = 2'd1;
  localparam logic [1:0] OWNER_EIGEN = 2'd2;
  localparam logic [1:0] COV_NORM = 2'd0;
  localparam logic [1:0] COV_BEAM = 2'd1;
  localparam logic [1:0] COV_EIGEN = 2'd2;

  typedef enum logic [3:0] {
    COPY,
    IDLE,
    INTAKE,
    WIDEBAND,
    NORMALIZE,
    BEAM,
    EIGEN,
    QUANTIZE,
    REPORT
  } state_t;

  state_t     state;
  logic [1:0] report_wait;
  logic       last_subband;

  assign last_subband = cov_subband == cfg.num_subbands - 5'd1;
  assign cfg_req = state == COPY;
  assign can_start = (state == IDLE) & report_empty & ~cfg_dirty;
  assign core_busy = (state != COPY) & (state != IDLE) & (state != REPORT);
  assign y_mode = lane_owner == OWNER_BEAM;
  assign quant_wideband = cov_wideband;
  assign quant_subband = cov_subband;

  // CORE BRANCH CLOCK
  // The units behind the core branch gate work only between the first beat
  // and the report's last beat. The state enters INTAKE on the edge that
  // takes the first beat, which nothing behind the gate uses. The branch
  // also runs during a reset, in COPY and for four cycles into IDLE, so that
  // the units' pipelines take the new configuration and come to rest
  // before it stops.
  logic [3:0] idle_settle;

  always_ff @(posedge clk) begin
    idle_settle <= {idle_settle[2:0], rst | (state != IDLE)};
  end

`ifdef OCSI_BRANCH_GATES_OPEN
  assign core_clock_on = 1'b1;
`else
  assign core_clock_on = rst | (state != IDLE) | (|idle_settle);
`endif

  // PHASES
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= COPY;
      table_in_use <= 1'b0;
      cov_wideband <= 1'b1;
      cov_subband <= '0;
      cov_owner <= COV_NORM;
      lane_owner <= OWNER_INTAKE;
      report_wait <= '0;
      wb_start <= 1'b0;
      norm_start <= 1'b0;
      beam_start <= 1'b0;
      eig_start <= 1'b0;
      quant_start <= 1'b0;
      report_commit <= 1'b0;
    end
    else begin
      wb_start <= 1'b0;
      norm_start <= 1'b0;
      beam_start <= 1'b0;
      eig_start <= 1'b0;
      quant_start <= 1'b0;
      report_commit <= 1'b0;
      case (state)
        COPY: begin
          if (cfg_ack) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          // A copy starts only once est_ready is low, so no first beat can
          // meet it.
          if (first_beat_accept) begin
            state <= INTAKE;
            table_in_use <= 1'b1;
            lane_owner <= OWNER_INTAKE;
          end
          else if (cfg_dirty & ~est_ready) begin
            state <= COPY;
          end
        end
        INTAKE: begin
          if (acc_done) begin
            state <= WIDEBAND;
            wb_start <= 1'b1;
          end
        end
        WIDEBAND: begin
          if (wb_done) begin
            state <= NORMALIZE;
            norm_start <= 1'b1;
            cov_wideband <= 1'b1;
            cov_owner <= COV_NORM;
          end
        end
        NORMALIZE: begin
          if (norm_done) begin
            if (table_in_use) begin
              state <= BEAM;
              beam_start <= 1'b1;
              cov_owner <= COV_BEAM;
              lane_owner <= OWNER_BEAM;
            end
            else begin
              state <= EIGEN;
              eig_start <= 1'b1;
              cov_owner <= COV_EIGEN;
              lane_owner <= OWNER_EIGEN;
            end
          end
        end
        BEAM: begin
          if (beam_done) begin
            state <= EIGEN;
            table_in_use <= 1'b0;
            eig_start <= 1'b1;
            cov_owner <= COV_EIGEN;
            lane_owner <= OWNER_EIGEN;
          end
        end
        EIGEN: begin
          if (eig_done) begin
            state <= QUANTIZE;
            quant_start <= 1'b1;
          end
        end
        QUANTIZE: begin
          if (quant_done) begin
            if (cov_wideband | ~last_subband) begin
              state <= NORMALIZE;
              norm_start <= 1'b1;
              cov_owner <= COV_NORM;
              cov_subband <= cov_wideband ? 5'd0 : cov_subband + 5'd1;
              cov_wideband <= 1'b0;
            end
            else begin
              state <= REPORT;
              report_commit <= 1'b1;
              report_wait <= '0;
              cov_wideband <= 1'b1;
              cov_subband <= '0;
              lane_owner <= OWNER_INTAKE;
            end
          end
        end
        REPORT: begin
          // report_empty falls with the commit, so it is read from the third
          // cycle on. A copy follows once the report has left.
          if (report_wait != 2'd2) begin
            report_wait <= report_wait + 2'd1;
          end
          else if (report_empty) begin
            state <= COPY;
          end
        end
        default: begin
          state <= COPY;
        end
      endcase
    end
  end

  // CONFIGURATION COPY
  logic copy_clk;

  ocsi_icg u_copy_gate (
    .clk         (clk),
    .enable      (cfg_ack | rst),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (rst) begin
      cfg <= '0;
    end
    else if (state == COPY) begin
      cfg <= cfg_data;
    end
  end

endmodule
