// Covariance banks with subband accumulation, wideband sum and normalized reads.
module ocsi_cov_banks #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  ocsi_pkg::cfg_t        cfg,            // layout and num_subbands only
  /* verilator lint_on UNUSEDSIGNAL */

  // accumulation, aligned with the terms at the operand select
  input  logic                  issue_valid,
  input  logic [7:0]            issue_entry,
  input  logic [4:0]            issue_subband,
  input  logic                  issue_first,
  input  logic [1:0]            issue_held,
  input  logic [LANES-1:0][55:0] lane_result,

  // sequencer
  input  logic                  wb_start,
  output logic                  wb_done,
  input  logic                  norm_start,
  output logic                  norm_done,
  input  logic                  cov_wideband,   // current covariance is the wideband one
  input  logic [4:0]            cov_subband,    // or this subband
  input  logic [1:0]            cov_owner,      // 0 normalization, 1 beam power, 2 eigen engine

  // normalized read requests
  input  logic                  beam_cov_rd,
  input  logic [3:0]            beam_cov_i,
  input  logic [3:0]            beam_cov_j,
  input  logic                  eig_cov_rd,
  input  logic [3:0]            eig_cov_i,
  input  logic [3:0]            eig_cov_j,
  output logic [35:0]           cov_rd_data
);

  localparam logic [1:0] OWNER_NORM = 2'd0;
  localparam logic [1:0] OWNER_BEAM = 2'd1;
  localparam logic [1:0] OWNER_EIGEN = 2'd2;
  // The pipeline runs from the odd entry of a pair. Its word is read at stage
  // 4 and written at stage 7, or at stage 8 at three lanes, where the partial
  // sums of an entry are combined in a stage of their own.
  localparam int SPLIT_STAGES = (LANES == 4) ? 0 : 1;
  localparam int READ_STAGE = 4;
  localparam int ACC_STAGES = 7 + SPLIT_STAGES;
  localparam int BANKS = ocsi_pkg::NUM_BANKS;
  localparam logic [7:0] SUBBAND_SIZE = 8'(ocsi_pkg::SUBBAND_WORDS);
  localparam logic [7:0] WIDE_BASE = 8'(ocsi_pkg::WIDEBAND_BASE);

  // CONFIGURATION SIZES
  logic       ports16;
  logic [3:0] last_port;
  logic [6:0] word_count;
  logic [4:0] slot_length;

  assign ports16 = ~cfg.layout[1];
  assign last_port = ports16 ? 4'd15 : 4'd7;
  assign word_count = ports16 ? 7'd68 : 7'd18;
  assign slot_length = (cfg.num_subbands < 5'd2) ? 5'd3 : cfg.num_subbands + 5'd1;

  // ADDRESS MAPS
  function automatic logic [2:0] subband_bank(input logic [4:0] index);
    return 3'(index % 5'(BANKS));
  endfunction

  function automatic logic [7:0] subband_base(input logic [4:0] index);
    return 8'(index / 5'(BANKS)) * SUBBAND_SIZE;
  endfunction

  function automatic logic [2:0] wide_bank(input logic [6:0] word);
    return 3'(word % 7'(BANKS));
  endfunction

  function automatic logic [7:0] wide_address(input logic [6:0] word);
    return WIDE_BASE + 8'(word / 7'(BANKS));
  endfunction

  // entry e(i, j) = i P - i (i - 1) / 2 + (j - i), here without the j term
  function automatic logic [7:0] row_offset(input logic [3:0] i, input logic wide);
    logic [7:0] size;
    logic [7:0] i8;
    size = wide ? 8'd16 : 8'd8;
    i8 = {4'd0, i};
    return 8'(i8 * size - ((i8 * (i8 - 8'd1)) >> 1) - i8);
  endfunction

  // BANK ACCESS
  logic [BANKS-1:0]         bank_ce;
  logic                     bank_we;
  logic [7:0]               bank_addr;
  logic [127:0]             bank_wdata;
  logic [BANKS-1:0][127:0]  bank_rdata;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    ocsi_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (bank_ce[bank]),
      .we    (bank_we),
      .addr  (bank_addr),
      .wdata (bank_wdata),
      .rdata (bank_rdata[bank])
    );
  end

  // ACCUMULATION PIPELINE
  // The odd entry of a pair at cycle t reads the pair's word at t+4. The sum
  // of each entry is registered five cycles after its issue, or six at three
  // lanes. Both sums are added to the old word at t+6 (t+7) and written one
  // cycle later.
  logic [ACC_STAGES:1]      acc_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ACC_STAGES:1]      acc_first;      // the write stage needs no flag
  /* verilator lint_on UNUSEDSIGNAL */
  logic [ACC_STAGES:1][2:0] acc_bank;
  logic [ACC_STAGES:1][7:0] acc_addr;
  logic                     issue_pair;

  assign issue_pair = issue_valid & issue_entry[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_valid <= '0;
    end
    else begin
      acc_valid <= {acc_valid[ACC_STAGES-1:1], issue_pair};
    end
  end

  for (genvar stage = 1; stage <= ACC_STAGES; stage++) begin : g_acc_stage
    logic       stage_clk;
    logic       stage_load;
    logic       first_next;
    logic [2:0] bank_next;
    logic [7:0] addr_next;
    logic       first_value;
    logic [2:0] bank_value;
    logic [7:0] addr_value;

    if (stage == 1) begin : g_head
      assign stage_load = issue_pair;
      assign first_next = issue_first;
      assign bank_next = subband_bank(issue_subband);
      assign addr_next = subband_base(issue_subband) + {1'b0, issue_entry[7:1]};
    end
    else begin : g_tail
      assign stage_load = acc_valid[stage - 1];
      assign first_next = acc_first[stage - 1];
      assign bank_next = acc_bank[stage - 1];
      assign addr_next = acc_addr[stage - 1];
    end

    ocsi_icg u_stage_gate (
      .clk         (clk),
      .enable      (stage_load),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      first_value <= first_next;
      bank_value <= bank_next;
      addr_value <= addr_next;
    end

    assign acc_first[stage] = first_value;
    assign acc_bank[stage] = bank_value;
    assign acc_addr[stage] = addr_value;
  end

  // ENTRY SUMS
  logic signed [29:0] entry_real;
  logic signed [29:0] entry_imag;
  logic               even_load;
  logic               odd_load;

  if (LANES == 4) begin : g_whole_entries
    // The four lane results of an entry arrive together, five cycles after
    // its issue, and the pair's even entry is the one before the odd entry.
    always_comb begin
      entry_real = '0;
      entry_imag = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        entry_real = entry_real + 30'(signed'(lane_result[lane][27:0]));
        entry_imag = entry_imag + 30'(signed'(lane_result[lane][55:28]));
      end
    end

    assign even_load = acc_valid[READ_STAGE];
    assign odd_load = acc_valid[READ_STAGE + 1];
  end else begin : g_product_stream
    // Five cycles after an entry issues, the lanes from issue_held up hold
    // its first products. Their sum waits a cycle for the lanes below the
    // next issue_held, which hold its last ones.
    logic [5:1]      sum_valid;
    logic [6:1]      sum_odd;
    logic [5:1][1:0] sum_held;

    always_ff @(posedge clk) begin
      if (rst) begin
        sum_valid <= '0;
      end
      else begin
        sum_valid <= {sum_valid[4:1], issue_valid};
      end
    end

    logic stream_clk;

    ocsi_icg u_stream_gate (
      .clk         (clk),
      .enable      (issue_valid | (|issue_held) | (|sum_valid) | (|sum_held)),
      .test_enable (scan_en),
      .gated_clk   (stream_clk)
    );

    always_ff @(posedge stream_clk) begin
      sum_odd <= {sum_odd[5:1], issue_entry[0]};
      sum_held <= {sum_held[4:1], issue_held};
    end

    logic signed [29:0] head_real_next;
    logic signed [29:0] head_imag_next;
    logic signed [29:0] tail_real;
    logic signed [29:0] tail_imag;

    always_comb begin
      head_real_next = '0;
      head_imag_next = '0;
      tail_real = '0;
      tail_imag = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (2'(lane) < sum_held[5]) begin
          tail_real = tail_real + 30'(signed'(lane_result[lane][27:0]));
          tail_imag = tail_imag + 30'(signed'(lane_result[lane][55:28]));
        end
        else begin
          head_real_next = head_real_next + 30'(signed'(lane_result[lane][27:0]));
          head_imag_next = head_imag_next + 30'(signed'(lane_result[lane][55:28]));
        end
      end
    end

    logic               head_clk;
    logic               head_valid;
    logic signed [29:0] head_real;
    logic signed [29:0] head_imag;

    ocsi_icg u_head_gate (
      .clk         (clk),
      .enable      (sum_valid[5]),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
      head_real <= head_real_next;
      head_imag <= head_imag_next;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        head_valid <= 1'b0;
      end
      else begin
        head_valid <= sum_valid[5];
      end
    end

    assign entry_real = head_real + tail_real;
    assign entry_imag = head_imag + tail_imag;
    assign even_load = head_valid & ~sum_odd[6];
    assign odd_load = head_valid & sum_odd[6];
  end

  logic               even_clk;
  logic               odd_clk;
  logic signed [29:0] even_real;
  logic signed [29:0] even_imag;
  logic signed [29:0] odd_real;
  logic signed [29:0] odd_imag;

  ocsi_icg u_even_gate (
    .clk         (clk),
    .enable      (even_load),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  always_ff @(posedge even_clk) begin
    even_real <= entry_real;
    even_imag <= entry_imag;
  end

  ocsi_icg u_odd_gate (
    .clk         (clk),
    .enable      (odd_load),
    .test_enable (scan_en),
    .gated_clk   (odd_clk)
  );

  always_ff @(posedge odd_clk) begin
    odd_real <= entry_real;
    odd_imag <= entry_imag;
  end

  // WIDEBAND SUM
  // Word k reads one subband a cycle in slot k (slot_length cycles) and is
  // written in the last cycle of slot k+1, which no read uses.
  logic       wb_active;
  logic [6:0] wb_word;
  logic [4:0] wb_offset;
  logic [4:0] wb_subband;
  logic [2:0] wb_read_bank;
  logic [7:0] wb_read_base;
  logic [2:0] wb_write_bank;
  logic [7:0] wb_write_addr;
  logic       wb_read;
  logic       wb_write;
  logic       wb_slot_end;

  assign wb_read = wb_active & (wb_offset < cfg.num_subbands) & (wb_word != word_count);
  assign wb_slot_end = wb_offset == slot_length - 5'd1;
  assign wb_write = wb_active & wb_slot_end & (wb_word != 7'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_done <= 1'b0;
    end
    else begin
      wb_done <= wb_active & wb_slot_end & (wb_word == word_count);
    end
  end

  logic wb_clk;

  ocsi_icg u_wb_gate (
    .clk         (clk),
    .enable      (wb_start | wb_active | rst),
    .test_enable (scan_en),
    .gated_clk   (wb_clk)
  );

  always_ff @(posedge wb_clk) begin
    if (rst) begin
      wb_active <= 1'b0;
      wb_word <= '0;
      wb_offset <= '0;
      wb_subband <= '0;
      wb_read_bank <= '0;
      wb_read_base <= '0;
      wb_write_bank <= '0;
      wb_write_addr <= '0;
    end
    else begin
      if (wb_start) begin
        wb_active <= 1'b1;
        wb_write_bank <= '0;
        wb_write_addr <= WIDE_BASE;
      end
      if (wb_active) begin
        if (wb_read) begin
          wb_subband <= wb_subband + 5'd1;
          wb_read_bank <= (wb_read_bank == 3'(BANKS - 1)) ? 3'd0 : wb_read_bank + 3'd1;
          if (wb_read_bank == 3'(BANKS - 1)) begin
            wb_read_base <= wb_read_base + SUBBAND_SIZE;
          end
        end
        if (wb_write) begin
          wb_write_bank <= (wb_write_bank == 3'(BANKS - 1)) ? 3'd0 : wb_write_bank + 3'd1;
          if (wb_write_bank == 3'(BANKS - 1)) begin
            wb_write_addr <= wb_write_addr + 8'd1;
          end
        end
        if (wb_slot_end) begin
          wb_offset <= '0;
          wb_subband <= '0;
          wb_read_bank <= '0;
          wb_read_base <= '0;
          wb_word <= wb_word + 7'd1;
          if (wb_word == word_count) begin
            wb_active <= 1'b0;
            wb_word <= '0;
          end
        end
        else begin
          wb_offset <= wb_offset + 5'd1;
        end
      end
    end
  end

  // reads reach the read register two cycles after the access
  logic [2:1] wb_data_valid;
  logic [2:1] wb_data_first;
  logic [2:1] wb_data_last;
  logic       wb_final;

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_data_valid <= '0;
      wb_data_first <= '0;
      wb_data_last <= '0;
      wb_final <= 1'b0;
    end
    else begin
      wb_data_valid <= {wb_data_valid[1], wb_read};
      wb_data_first <= {wb_data_first[1], wb_subband == 5'd0};
      wb_data_last <= {wb_data_last[1], wb_subband == cfg.num_subbands - 5'd1};
      wb_final <= wb_data_valid[2] & wb_data_last[2];
    end
  end

  // READ REGISTER
  logic [127:0] read_data;

  logic               wb_sum_clk;
  logic [3:0][36:0]   wb_sum;

  ocsi_icg u_wb_sum_gate (
    .clk         (clk),
    .enable      (wb_data_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (wb_sum_clk)
  );

  always_ff @(posedge wb_sum_clk) begin
    for (int part = 0; part < 4; part++) begin
      if (wb_data_first[2]) begin
        wb_sum[part] <= 37'(signed'(read_data[32 * part +: 32]));
      end
      else begin
        wb_sum[part] <= wb_sum[part] + 37'(signed'(read_data[32 * part +: 32]));
      end
    end
  end

  // WRITE DATA
  function automatic logic [ocsi_pkg::COV_W-1:0] saturate32(input logic signed [37:0] value);
    if (value > 38'sd2147483647) begin
      return 32'h7fff_ffff;
    end
    if (value < -38'sd2147483648) begin
      return 32'h8000_0000;
    end
    return value[31:0];
  endfunction

  logic [127:0] write_next;
  logic         write_load;
  logic         write_clk;

  always_comb begin
    write_next = '0;
    if (wb_final) begin
      for (int part = 0; part < 4; part++) begin
        write_next[32 * part +: 32] = saturate32((38'(signed'(wb_sum[part])) + 38'sd4) >>> 3);
      end
    end
    else if (acc_first[ACC_STAGES-1]) begin
      write_next[31:0] = saturate32(38'(even_real));
      write_next[63:32] = saturate32(38'(even_imag));
      write_next[95:64] = saturate32(38'(odd_real));
      write_next[127:96] = saturate32(38'(odd_imag));
    end
    else begin
      write_next[31:0] = saturate32(38'(signed'(read_data[31:0])) + 38'(even_real));
      write_next[63:32] = saturate32(38'(signed'(read_data[63:32])) + 38'(even_imag));
      write_next[95:64] = saturate32(38'(signed'(read_data[95:64])) + 38'(odd_real));
      write_next[127:96] = saturate32(38'(signed'(read_data[127:96])) + 38'(odd_imag));
    end
  end

  assign write_load = wb_final | acc_valid[ACC_STAGES-1];

  ocsi_icg u_write_gate (
    .clk         (clk),
    .enable      (write_load),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    bank_wdata <= write_next;
  end

  // NORMALIZED READ REQUESTS
  logic       norm_active;
  logic [4:0] norm_step;
  logic       request_valid;
  logic [3:0] request_i;
  logic [3:0] request_j;

  always_comb begin
    case (cov_owner)
      OWNER_BEAM: begin
        request_valid = beam_cov_rd;
        request_i = beam_cov_i;
        request_j = beam_cov_j;
      end
      OWNER_EIGEN: begin
        request_valid = eig_cov_rd;
        request_i = eig_cov_i;
        request_j = eig_cov_j;
      end
      default: begin
        request_valid = norm_active & (norm_step <= {1'b0, last_port});
        request_i = norm_step[3:0];
        request_j = norm_step[3:0];
      end
    endcase
  end

  // entry of the upper triangle and conjugation for the lower one
  logic       request_swap;
  logic [3:0] request_low;
  logic [3:0] request_high;
  logic [7:0] request_entry;

  assign request_swap = request_i > request_j;
  assign request_low = request_swap ? request_j : request_i;
  assign request_high = request_swap ? request_i : request_j;
  assign request_entry = row_offset(request_low, ports16) + {4'd0, request_high};

  logic       lookup_valid;
  logic [6:0] lookup_word;
  logic       lookup_half;
  logic       lookup_conj;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
    end
    else begin
      lookup_valid <= request_valid;
    end
  end

  logic lookup_clk;

  ocsi_icg u_lookup_gate (
    .clk         (clk),
    .enable      (request_valid),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_word <= request_entry[7:1];
    lookup_half <= request_entry[0];
    lookup_conj <= request_swap;
  end

  logic [2:0] lookup_bank;
  logic [7:0] lookup_addr;

  assign lookup_bank = cov_wideband ? wide_bank(lookup_word) : subband_bank(cov_subband);
  assign lookup_addr = cov_wideband ? wide_address(lookup_word) : subband_base(cov_subband) + {1'b0, lookup_word};

  // ACCESS SELECT
  // The sequencer keeps the users apart in time, so at most one source is
  // active in a cycle and the selects are a plain AND-OR.
  logic       source_acc_read;
  logic       source_acc_write;
  logic       source_wb_read;
  logic       source_wb_write;
  logic       source_lookup;
  logic [7:0] wb_read_addr;
  logic       access_read;
  logic [2:0] access_bank;
  logic       access_half;
  logic       access_conj;

  assign source_acc_read = acc_valid[READ_STAGE] & ~acc_first[READ_STAGE];
  assign source_acc_write = acc_valid[ACC_STAGES];
  assign source_wb_read = wb_read;
  assign source_wb_write = wb_write;
  assign source_lookup = lookup_valid;
  assign wb_read_addr = wb_read_base + {1'b0, wb_word};

  assign bank_addr = ({8{source_acc_read}} & acc_addr[READ_STAGE])
                   | ({8{source_acc_write}} & acc_addr[ACC_STAGES])
                   | ({8{source_wb_read}} & wb_read_addr)
                   | ({8{source_wb_write}} & wb_write_addr)
                   | ({8{source_lookup}} & lookup_addr);
  assign bank_we = source_acc_write | source_wb_write;
  assign access_read = source_acc_read | source_wb_read | source_lookup;
  assign access_bank = ({3{source_acc_read}} & acc_bank[READ_STAGE])
                     | ({3{source_wb_read}} & wb_read_bank)
                     | ({3{source_lookup}} & lookup_bank);
  assign access_half = source_lookup & lookup_half;
  assign access_conj = source_lookup & lookup_conj;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_ce[bank] = (source_acc_read & (acc_bank[READ_STAGE] == 3'(bank)))
                    | (source_acc_write & (acc_bank[ACC_STAGES] == 3'(bank)))
                    | (source_wb_read & (wb_read_bank == 3'(bank)))
                    | (source_wb_write & (wb_write_bank == 3'(bank)))
                    | (source_lookup & (lookup_bank == 3'(bank)));
    end
  end

  // READ DATA
  // The entry of a normalized read moves to bits 63:0, with its imaginary
  // part inverted for a lower-triangle entry.
  logic         read_pending;
  logic [2:0]   read_bank;
  logic         read_half;
  logic         read_conj;
  logic         read_clk;
  logic [127:0] read_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end
    else begin
      read_pending <= access_read;
    end
  end

  logic access_clk;

  ocsi_icg u_access_gate (
    .clk         (clk),
    .enable      (access_read),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    read_bank <= access_bank;
    read_half <= access_half;
    read_conj <= access_conj;
  end

  // read_bank stays below BANKS in every cycle whose read is used: each source's bank is a
  // count modulo BANKS, and a_one_access keeps the access select to one source a cycle.
  assign read_word = bank_rdata[read_bank];

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (!rst) begin
      a_read_bank_range: assert (!read_pending || int'(read_bank) < BANKS)
        else $error("bank read data selected from bank %0d of %0d", read_bank, BANKS);
    end
  end
`endif

  ocsi_icg u_read_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data[127:64] <= read_word[127:64];
    read_data[31:0] <= read_half ? read_word[95:64] : read_word[31:0];
    read_data[63:32] <= (read_half ? read_word[127:96] : read_word[63:32]) ^ {32{read_conj}};
  end

  // NORMALIZATION
  logic       fetch_valid;
  logic       fetch_conj;
  logic       result_valid;
  logic       result_conj;
  logic [3:0] norm_shift;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      result_valid <= 1'b0;
    end
    else begin
      fetch_valid <= lookup_valid;
      result_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_conj <= lookup_conj;
    result_conj <= fetch_conj;
  end

  // Xn = sat18(rnd(X, sh)). A lower-triangle entry is the conjugate of the
  // rounded upper one. Its imaginary part arrives as ~x, and -rnd(x, sh)
  // equals rnd(~x, sh) for sh > 0 and ~x + 1 for sh = 0. Appending the
  // invert flag below the LSB gives both.
  function automatic logic [ocsi_pkg::NORM_W-1:0] normalize(input logic [31:0] value, input logic invert, input logic [3:0] shift);
    logic signed [32:0] extended;
    logic signed [32:0] shifted;
    logic signed [33:0] rounded;
    logic signed [32:0] halved;
    extended = {value, invert};
    shifted = extended >>> shift;
    rounded = 34'(shifted) + 34'sd1;
    halved = 33'(rounded >>> 1);
    if (halved > 33'sd131071) begin
      return 18'h1ffff;
    end
    if (halved < -33'sd131072) begin
      return 18'h20000;
    end
    return halved[17:0];
  endfunction

  logic output_clk;

  ocsi_icg u_output_gate (
    .clk         (clk),
    .enable      (result_valid & (cov_owner != OWNER_NORM)),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    cov_rd_data <= {normalize(read_data[63:32], result_conj, norm_shift), normalize(read_data[31:0], 1'b0, norm_shift)};
  end

  // NORMALIZATION SHIFT
  // The diagonal is requested in steps 0 to P-1 and the shift is set in step P+3.
  logic signed [31:0] diagonal_max;
  logic [3:0]         shift_next;
  logic               norm_update;

  assign norm_update = norm_active & (norm_step == {1'b0, last_port} + 5'd4);

  always_comb begin
    shift_next = 4'd0;
    for (int bit_index = 16; bit_index <= 30; bit_index++) begin
      if (diagonal_max[bit_index]) begin
        shift_next = 4'(bit_index - 15);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      norm_done <= 1'b0;
    end
    else begin
      norm_done <= norm_update;
    end
  end

  logic norm_clk;

  ocsi_icg u_norm_gate (
    .clk         (clk),
    .enable      (norm_start | norm_active | rst),
    .test_enable (scan_en),
    .gated_clk   (norm_clk)
  );

  always_ff @(posedge norm_clk) begin
    if (rst) begin
      norm_active <= 1'b0;
      norm_step <= '0;
      norm_shift <= '0;
      diagonal_max <= '0;
    end
    else begin
      if (norm_start) begin
        norm_active <= 1'b1;
        norm_step <= '0;
        diagonal_max <= '0;
      end
      else if (norm_active) begin
        norm_step <= norm_step + 5'd1;
        if (result_valid & (signed'(read_data[31:0]) > diagonal_max)) begin
          diagonal_max <= read_data[31:0];
        end
        if (norm_update) begin
          norm_active <= 1'b0;
          norm_shift <= shift_next;
        end
      end
    end
  end

`ifndef SYNTHESIS
  // ACCESS CHECKS
  always @(posedge clk) begin
    if (!rst) begin
      a_one_access: assert ($countones({source_acc_read, source_acc_write, source_wb_read, source_wb_write, source_lookup}) <= 1)
        else $error("two bank accesses in one cycle");
      a_sum_after_writes: assert (!(wb_start && (acc_valid != '0)))
        else $error("wideband sum starts while accumulation writes are pending");
    end
  end
`endif

endmodule
