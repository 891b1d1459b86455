// Grid beam powers on the wideband covariance, group and beam selection.
module ocsi_beam_sel #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  ocsi_pkg::cfg_t         cfg,          // layout and L only
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   beam_start,
  output logic                   beam_done,

  // grid table
  output logic                   grid_rd_en,
  output logic [7:0]             grid_rd_addr,
  input  logic [127:0]           grid_rd_data,

  // normalized wideband covariance
  output logic                   beam_cov_rd,
  output logic [3:0]             beam_cov_i,
  output logic [3:0]             beam_cov_j,

  // lane terms
  output logic                   beam_valid,
  output logic                   beam_first,
  output logic                   beam_last,
  output logic                   beam_power_term,
  output logic [LANES-1:0][31:0] beam_coef,
  input  logic [LANES-1:0][55:0] lane_result,

  // y store in the sample buffer
  output logic                   y_write,
  output logic [2:0]             y_write_index,
  output logic [191:0]           y_write_data,
  output logic                   y_row_load,
  output logic [3:0]             y_read_slot,

  // chosen beams
  output logic [3:0][7:0][31:0]  sel_coef,
  output logic [1:0]             sel_q1,
  output logic [1:0]             sel_q2,
  output logic [6:0]             sel_i12
);

  localparam int PRESENT_DELAY = ocsi_pkg::COV_RD_LATENCY;
  localparam int RESULT_DELAY = ocsi_pkg::COV_RD_LATENCY + ocsi_pkg::LANE_LATENCY;
  localparam int GRID_DELAY = ocsi_pkg::GRID_RD_LATENCY;
  localparam logic [3:0] DRAIN_CYCLES = 4'd15;

  // A pass gives each lane one beam. The grid is scanned in passes of LANES
  // consecutive beams, in the order of group and then index within the
  // group, and the chosen group is run again in passes of its own.
  localparam int PASS_W = (LANES == 4) ? 5 : 6;

  // CONFIGURATION SIZES
  logic       ports16;
  logic       rows2;
  logic [2:0] last_index;     // N - 1
  logic [3:0] last_group;
  logic [7:0] grid_count;     // NB
  logic [2:0] last_beam;      // L - 1

  assign ports16 = ~cfg.layout[1];
  assign rows2 = ~cfg.layout[0];
  assign last_index = ports16 ? 3'd7 : 3'd3;
  assign last_group = rows2 ? 4'd15 : 4'd3;
  assign grid_count = ({4'd0, last_group} + 8'd1) << (ports16 ? 3 : 2);
  assign last_beam = cfg.beams - 3'd1;

  // flat index of a beam, group by group
  function automatic logic [7:0] flat_index(input logic [PASS_W-1:0] pass, input int lane);
    return 8'(int'(pass) * LANES + lane);
  endfunction

  function automatic logic [3:0] flat_group(input logic [7:0] index, input logic wide);
    return wide ? index[6:3] : index[5:2];
  endfunction

  function automatic logic [2:0] flat_member(input logic [7:0] index, input logic wide);
    return wide ? index[2:0] : {1'b0, index[1:0]};
  endfunction

  // beam b of group q, index n within the group
  function automatic logic [6:0] beam_index(input logic [1:0] layout, input logic [3:0] group, input logic [2:0] n);
    case (layout)
      ocsi_pkg::LAYOUT_4X2: return {n[1:0], group[3:2], n[2], group[1:0]};
      ocsi_pkg::LAYOUT_8X1: return {2'd0, n, group[1:0]};
      ocsi_pkg::LAYOUT_2X2: return {1'b0, n[0], group[3:2], n[1], group[1:0]};
      ocsi_pkg::LAYOUT_4X1: return {3'd0, n[1:0], group[1:0]};
      default: return '0;
    endcase
  endfunction

  // C(x, y) for x < 8 and 1 <= y <= 4
  function automatic logic [5:0] choose(input logic [2:0] x, input logic [2:0] y);
    logic [5:0] value;
    value = 6'd0;
    case (y)
      3'd1: value = {3'd0, x};
      3'd2: value = 6'(({3'd0, x} * ({3'd0, x} - 6'd1)) >> 1);
      3'd3: value = 6'(({5'd0, x} * ({5'd0, x} - 8'd1) * ({5'd0, x} - 8'd2)) / 8'd6);
      3'd4: value = 6'(({7'd0, x} * ({7'd0, x} - 10'd1) * ({7'd0, x} - 10'd2) * ({7'd0, x} - 10'd3)) / 10'd24);
      default: value = 6'd0;
    endcase
    if ({1'b0, x} < {1'b0, y}) begin
      value = 6'd0;
    end
    return value;
  endfunction

  // SEQUENCE
  typedef enum logic [3:0] {
    IDLE,
    LOAD,
    Y_TERMS,
    P_TERMS,
    DRAIN,
    SELECT,
    COPY,
    FINISH
  } phase_t;

  phase_t            phase;
  logic [2:0]        step_i;
  logic [2:0]        step_j;
  logic              polarization;
  logic [PASS_W-1:0] pass;
  logic [1:0]        load_lane;
  logic              load_word;
  logic              recompute;
  logic [3:0]        wait_count;
  logic              last_pass;
  logic [7:0]        next_flat;

  logic [3:0] best_group;
  logic [7:0] chosen;

  logic       p_last;
  logic       pass_end;

  logic       finish;
  logic       sequence_clk;

  assign p_last = (phase == P_TERMS) & step_j[0] & (step_i == last_index);
  assign pass_end = p_last & polarization;
  assign next_flat = flat_index(pass, LANES);
  assign last_pass = recompute ? (next_flat > {5'd0, last_index}) : (next_flat >= grid_count);
  assign finish = (phase == FINISH) & (wait_count == 4'd4);

  always_ff @(posedge clk) begin
    if (rst) begin
      beam_done <= 1'b0;
    end
    else begin
      beam_done <= finish;
    end
  end

  ocsi_icg u_sequence_gate (
    .clk         (clk),
    .enable      ((phase != IDLE) | beam_start | rst),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  always_ff @(posedge sequence_clk) begin
    if (rst) begin
      phase <= IDLE;
      step_i <= '0;
      step_j <= '0;
      polarization <= 1'b0;
      pass <= '0;
      load_lane <= '0;
      load_word <= 1'b0;
      recompute <= 1'b0;
      wait_count <= '0;
      copy_step <= '0;
    end
    else begin
      case (phase)
        IDLE: begin
          if (beam_start) begin
            phase <= LOAD;
            pass <= '0;
            recompute <= 1'b0;
            load_lane <= '0;
            load_word <= 1'b0;
          end
        end
        LOAD: begin
          load_lane <= (load_lane == 2'(LANES - 1)) ? 2'd0 : load_lane + 2'd1;
          if (load_lane == 2'(LANES - 1)) begin
            load_word <= load_word != ports16;
          end
          if ((load_lane == 2'(LANES - 1)) & (load_word == ports16)) begin
            phase <= Y_TERMS;
            polarization <= 1'b0;
            step_i <= '0;
            step_j <= '0;
          end
        end
        Y_TERMS: begin
          step_j <= step_j + 3'd1;
          if (step_j == last_index) begin
            step_j <= '0;
            step_i <= step_i + 3'd1;
            if (step_i == last_index) begin
              step_i <= '0;
              phase <= P_TERMS;
            end
          end
        end
        P_TERMS: begin
          step_j <= {2'd0, ~step_j[0]};
          if (step_j[0]) begin
            step_i <= step_i + 3'd1;
          end
          if (p_last) begin
            step_i <= '0;
            step_j <= '0;
            if (~polarization) begin
              polarization <= 1'b1;
              phase <= Y_TERMS;
            end
            else if (~last_pass) begin
              pass <= pass + 1'b1;
              phase <= LOAD;
            end
            else begin
              pass <= '0;
              wait_count <= '0;
              phase <= DRAIN;
            end
          end
        end
        DRAIN: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == DRAIN_CYCLES) begin
            wait_count <= '0;
            step_i <= '0;
            step_j <= '0;
            if (~recompute) begin
              recompute <= 1'b1;
              phase <= LOAD;
            end
            else begin
              phase <= SELECT;
            end
          end
        end
        SELECT: begin
          step_i <= step_i + 3'd1;
          if (step_i == last_index) begin
            step_i <= '0;
            step_j <= step_j + 3'd1;
            if (step_j == last_beam) begin
              step_j <= '0;
              phase <= COPY;
            end
          end
        end
        COPY: begin
          copy_step <= copy_step + 4'd1;
          if (copy_step == (ports16 ? 4'd15 : 4'd3)) begin
            copy_step <= '0;
            phase <= FINISH;
          end
        end
        FINISH: begin
          wait_count <= wait_count + 4'd1;
          if (finish) begin
            wait_count <= '0;
            phase <= IDLE;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // COVARIANCE REQUESTS
  logic y_slot;

  assign y_slot = phase == Y_TERMS;

  always_comb begin
    beam_cov_rd = y_slot;
    if (ports16) begin
      beam_cov_i = {polarization, step_i};
      beam_cov_j = {polarization, step_j};
    end
    else begin
      beam_cov_i = {1'b0, polarization, step_i[1:0]};
      beam_cov_j = {1'b0, polarization, step_j[1:0]};
    end
  end

  // TERM PIPELINE
  // Terms reach the lanes with their covariance entry, COV_RD_LATENCY cycles
  // after the request; results follow LANE_LATENCY cycles later.
  logic [RESULT_DELAY:1]       tag_y;
  logic [RESULT_DELAY:1]       tag_p;
  logic [RESULT_DELAY:1]       tag_first;
  logic [RESULT_DELAY:1]       tag_last;
  logic [RESULT_DELAY:1]       tag_polarization;
  logic [RESULT_DELAY:1][2:0]  tag_row;
  logic [PRESENT_DELAY:1][2:0] tag_term;
  logic [PRESENT_DELAY:1]      tag_fetch;
  logic                        p_slot;
  logic                        fetch_slot;
  logic                        slot_first;
  logic                        slot_last;
  logic [2:0]                  slot_term;

  // Each P term takes two cycles. The first fetches y of lanes 2 and 3
  // (slot 2i+1) into the row register of the sample buffer, and the second
  // reads y of lanes 0 and 1 (slot 2i) beside it.
  assign p_slot = (phase == P_TERMS) & step_j[0];
  assign fetch_slot = (phase == P_TERMS) & ~step_j[0];
  assign slot_first = y_slot ? (step_j == 3'd0) : (step_i == 3'd0);
  assign slot_last = y_slot ? (step_j == last_index) : (step_i == last_index);
  assign slot_term = y_slot ? step_j : step_i;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_y <= '0;
      tag_p <= '0;
    end
    else begin
      tag_y <= {tag_y[RESULT_DELAY-1:1], y_slot};
      tag_p <= {tag_p[RESULT_DELAY-1:1], p_slot};
    end
  end

  always_ff @(posedge clk) begin
    tag_first <= {tag_first[RESULT_DELAY-1:1], slot_first};
    tag_last <= {tag_last[RESULT_DELAY-1:1], slot_last};
    tag_polarization <= {tag_polarization[RESULT_DELAY-1:1], polarization};
    tag_row <= {tag_row[RESULT_DELAY-1:1], step_i};
    tag_term <= {tag_term[PRESENT_DELAY-1:1], slot_term};
    tag_fetch <= {tag_fetch[PRESENT_DELAY-1:1], fetch_slot};
  end

  assign beam_valid = tag_y[PRESENT_DELAY] | tag_p[PRESENT_DELAY];
  assign beam_first = tag_first[PRESENT_DELAY];
  assign beam_last = tag_last[PRESENT_DELAY];
  assign beam_power_term = tag_p[PRESENT_DELAY];
  assign y_row_load = tag_fetch[PRESENT_DELAY];
  assign y_read_slot = {tag_term[PRESENT_DELAY], tag_fetch[PRESENT_DELAY]};

  // COEFFICIENT REGISTERS
  // Each lane holds its beam's coefficients. After the selection lane l holds
  // chosen beam l, which is sel_coef.
  logic [GRID_DELAY:1]      read_tag_valid;
  logic [GRID_DELAY:1][1:0] read_tag_lane;
  logic [GRID_DELAY:1]      read_tag_half;
  logic            load_read;
  logic [7:0]      load_flat;
  logic [3:0]      load_group;
  logic [2:0]      load_member;
  logic            load_valid;
  logic [3:0]      copy_step;
  logic [2:0]      copy_beam;
  logic            copy_half;
  logic            copy_read;
  logic [1:0]      copy_slot;

  // A lane past the end of the grid or of the chosen group reads nothing.
  assign load_read = phase == LOAD;
  assign load_flat = flat_index(pass, 0) + {6'd0, load_lane};
  assign load_group = recompute ? best_group : flat_group(load_flat, ports16);
  assign load_member = recompute ? load_flat[2:0] : flat_member(load_flat, ports16);
  assign load_valid = recompute ? (load_flat <= {5'd0, last_index}) : (load_flat < grid_count);
  assign copy_beam = ports16 ? copy_step[3:1] : {1'b0, copy_step[1:0]};
  assign copy_half = ports16 & copy_step[0];
  assign copy_read = (phase == COPY) & chosen[copy_beam];

  always_comb begin
    grid_rd_en = (load_read & load_valid) | copy_read;
    if (load_read) begin
      grid_rd_addr = {beam_index(cfg.layout, load_group, load_member), load_word};
    end
    else begin
      grid_rd_addr = {beam_index(cfg.layout, best_group, copy_beam), copy_half};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_tag_valid <= '0;
    end
    else begin
      read_tag_valid <= {read_tag_valid[GRID_DELAY-1:1], grid_rd_en};
    end
  end

  always_ff @(posedge clk) begin
    read_tag_lane[1] <= load_read ? load_lane : copy_slot;
    read_tag_half[1] <= load_read ? load_word : copy_half;
    read_tag_lane[GRID_DELAY:2] <= read_tag_lane[GRID_DELAY-1:1];
    read_tag_half[GRID_DELAY:2] <= read_tag_half[GRID_DELAY-1:1];
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_coef_lane
    for (genvar word = 0; word < 2; word++) begin : g_coef_word
      logic word_clk;

      ocsi_icg u_coef_gate (
        .clk         (clk),
        .enable      (read_tag_valid[GRID_DELAY] & (read_tag_lane[GRID_DELAY] == 2'(lane)) & (read_tag_half[GRID_DELAY] == 1'(word))),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      logic [127:0] word_data;

      always_ff @(posedge word_clk) begin
        word_data <= grid_rd_data;
      end

      assign sel_coef[lane][4 * word +: 4] = word_data;
    end

    if (lane < LANES) begin : g_term
      assign beam_coef[lane] = sel_coef[lane][tag_term[PRESENT_DELAY]];
    end
  end

  // Y STORE
  function automatic logic [23:0] saturate24(input logic [27:0] value);
    if (signed'(value) > 28'sd8388607) begin
      return 24'h7f_ffff;
    end
    if (signed'(value) < -28'sd8388608) begin
      return 24'h80_0000;
    end
    return value[23:0];
  endfunction

  logic result_y;
  logic result_p;

  assign result_y = tag_y[RESULT_DELAY] & tag_last[RESULT_DELAY];
  assign result_p = tag_p[RESULT_DELAY] & tag_last[RESULT_DELAY];

  assign y_write = result_y;
  assign y_write_index = tag_row[RESULT_DELAY];

  for (genvar lane = 0; lane < 4; lane++) begin : g_y_data
    if (lane < LANES) begin : g_lane
      assign y_write_data[48 * lane +: 48] = {saturate24(lane_result[lane][55:28]), saturate24(lane_result[lane][27:0])};
    end else begin : g_none
      assign y_write_data[48 * lane +: 48] = '0;
    end
  end

  // BEAM POWERS
  // p[b] = p[b,0] + p[b,1]
  logic               first_power_clk;
  logic [LANES-1:0][27:0] first_power;
  logic               result_first_polarization;
  logic               result_second_polarization;

  assign result_first_polarization = result_p & ~tag_polarization[RESULT_DELAY];
  assign result_second_polarization = result_p & tag_polarization[RESULT_DELAY];

  ocsi_icg u_first_power_gate (
    .clk         (clk),
    .enable      (result_first_polarization),
    .test_enable (scan_en),
    .gated_clk   (first_power_clk)
  );

  always_ff @(posedge first_power_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      first_power[lane] <= lane_result[lane][27:0];
    end
  end

  logic [LANES-1:0][28:0] beam_power;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      beam_power[lane] = 29'(signed'(first_power[lane])) + 29'(signed'(lane_result[lane][27:0]));
    end
  end

  // pass context, held from the last P term until its results are compared
  logic [PASS_W-1:0] context_pass;
  logic              context_recompute;

  logic context_clk;

  ocsi_icg u_context_gate (
    .clk         (clk),
    .enable      (pass_end),
    .test_enable (scan_en),
    .gated_clk   (context_clk)
  );

  always_ff @(posedge context_clk) begin
    context_pass <= pass;
    context_recompute <= recompute;
  end

  // STRONGEST GRID BEAM
  // The powers of a pass are compared one a cycle with the strongest beam so
  // far, and on a tie the lower grid beam index wins. A lane past the end of
  // the grid takes no part. Lane results and first-polarization powers hold
  // until the next pass has results, so the powers are read from them
  // directly.
  logic        pass_load;
  logic [2:0]  compare_count;
  logic [1:0]  compare_lane;
  logic        compare_active;
  logic [28:0] compare_power;
  logic [7:0]  compare_flat;
  logic        compare_valid;
  logic [6:0]  compare_beam;
  logic        best_valid;
  logic [28:0] best_power;
  logic [6:0]  best_beam;
  logic        compare_wins;
  logic        compare_clk;

  assign pass_load = result_second_polarization & ~context_recompute;
  assign compare_active = compare_count != 3'd0;
  // An idle count of 0 would give lane 3 at three lanes, past the end of
  // beam_power (synthesis warning SV-276), so the idle lane is 0.
  assign compare_lane = compare_active ? 2'(3'(LANES) - compare_count) : 2'd0;
  assign compare_power = beam_power[compare_lane];

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (!rst) begin
      a_compare_lane_range: assert (int'(compare_lane) < LANES)
        else $error("beam power compared from lane %0d of %0d", compare_lane, LANES);
    end
  end
`endif
  assign compare_flat = flat_index(context_pass, 0) + {6'd0, compare_lane};
  assign compare_valid = compare_flat < grid_count;
  assign compare_beam = beam_index(cfg.layout, flat_group(compare_flat, ports16), flat_member(compare_flat, ports16));
  assign compare_wins = compare_valid & (~best_valid | (signed'(compare_power) > signed'(best_power))
                        | ((compare_power == best_power) & (compare_beam < best_beam)));

  ocsi_icg u_compare_gate (
    .clk         (clk),
    .enable      (pass_load | compare_active | beam_start | rst),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    if (rst) begin
      compare_count <= '0;
      best_valid <= 1'b0;
    end
    else begin
      if (pass_load) begin
        compare_count <= 3'(LANES);
      end
      else if (compare_active) begin
        compare_count <= compare_count - 3'd1;
      end
      if (beam_start) begin
        best_valid <= 1'b0;
      end
      else if (compare_active & compare_valid) begin
        best_valid <= 1'b1;
      end
    end
  end

  logic best_clk;

  ocsi_icg u_best_gate (
    .clk         (clk),
    .enable      (compare_active & compare_wins),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_power <= compare_power;
    best_beam <= compare_beam;
    best_group <= flat_group(compare_flat, ports16);
  end

  // powers of the chosen group, from the second run over it
  logic            store_clk;
  logic [7:0][28:0] group_beam_power;

  ocsi_icg u_store_gate (
    .clk         (clk),
    .enable      (result_second_polarization & context_recompute),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge store_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (flat_index(context_pass, lane) <= {5'd0, last_index}) begin
        group_beam_power[3'(flat_index(context_pass, lane))] <= beam_power[lane];
      end
    end
  end

  // BEAM SELECTION
  // Each round scans the group once and marks the strongest beam not yet
  // taken. A strict compare keeps the lowest index on a tie.
  logic        select_found;
  logic [2:0]  select_beam;
  logic [28:0] select_power;
  logic        select_take;
  logic [2:0]  select_winner;

  assign select_take = ~chosen[step_i] & (~select_found | (signed'(group_beam_power[step_i]) > signed'(select_power)));
  assign select_winner = select_take ? step_i : select_beam;

  logic select_clk;

  ocsi_icg u_select_gate (
    .clk         (clk),
    .enable      ((phase == SELECT) | beam_start | rst),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    if (rst | beam_start) begin
      chosen <= '0;
      select_found <= 1'b0;
      select_beam <= '0;
      select_power <= '0;
    end
    else if (step_i == last_index) begin
      chosen[select_winner] <= 1'b1;
      select_found <= 1'b0;
    end
    else if (select_take) begin
      select_found <= 1'b1;
      select_beam <= step_i;
      select_power <= group_beam_power[step_i];
    end
  end

  // CHOSEN ORDER AND COMBINATORIAL INDEX
  logic [2:0] copy_remaining;
  logic       copy_word_end;

  assign copy_word_end = ~ports16 | copy_step[0];
  assign copy_remaining = last_index - copy_beam;

  logic index_clk;

  ocsi_icg u_index_gate (
    .clk         (clk),
    .enable      ((phase == SELECT) | copy_read | rst),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge index_clk) begin
    if (rst) begin
      copy_slot <= '0;
      sel_i12 <= '0;
      sel_q1 <= '0;
      sel_q2 <= '0;
    end
    else if (phase == SELECT) begin
      copy_slot <= '0;
      sel_i12 <= '0;
    end
    else if (copy_word_end) begin
      copy_slot <= copy_slot + 2'd1;
      sel_i12 <= sel_i12 + 7'(choose(copy_remaining, last_beam + 3'd1 - {1'b0, copy_slot}));
      sel_q1 <= rows2 ? best_group[3:2] : best_group[1:0];
      sel_q2 <= rows2 ? best_group[1:0] : 2'd0;
    end
  end

endmodule
