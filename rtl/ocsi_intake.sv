// Estimate stream intake, sample buffer and covariance entry issue.
module ocsi_intake #(
  parameter int LANES = 4
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // estimate stream
  input  logic              est_valid,
  output logic              est_ready,
  input  logic [95:0]       est_data,
  input  logic [3:0]        est_port,
  input  logic [8:0]        est_prb,
  input  logic              est_last,

  // sequencer
  /* verilator lint_off UNUSEDSIGNAL */
  input  ocsi_pkg::cfg_t    cfg,                // L and rank are not used here
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              can_start,
  output logic              first_beat_accept,  // pulse in the cycle of the first beat
  output logic              acc_done,           // pulse when every entry of the occasion is written
  output logic              frame_err,          // framing error in this occasion
  output logic              frame_err_toggle,

  // entry issue, in the cycle the terms reach the operand select
  output logic              issue_valid,
  output logic [7:0]        issue_entry,
  output logic [4:0]        issue_subband,
  output logic              issue_first,        // first PRB of its subband
  output logic [1:0]        issue_held,         // lanes that take the previous entry's last antennas
  output logic [95:0]       sample_row,
  output logic [95:0]       sample_column,

  // y store of the beam power
  input  logic              y_mode,
  input  logic              y_write,
  input  logic [2:0]        y_write_index,
  input  logic [191:0]      y_write_data,
  input  logic              y_row_load,
  input  logic [3:0]        y_read_slot
);

  // CONFIGURATION SIZES
  logic       ports16;
  logic [3:0] last_port;
  logic [4:0] port_count;
  logic [4:0] last_prb_in_subband;
  logic [7:0] entry_count;

  assign ports16 = ~cfg.layout[1];
  assign last_port = ports16 ? 4'd15 : 4'd7;
  assign port_count = ports16 ? 5'd16 : 5'd8;
  always_comb begin
    case (cfg.subband_code)
      2'd0: last_prb_in_subband = 5'd3;
      2'd1: last_prb_in_subband = 5'd7;
      2'd2: last_prb_in_subband = 5'd15;
      default: last_prb_in_subband = 5'd31;
    endcase
  end
  assign entry_count = ports16 ? 8'd136 : 8'd36;

  // An entry is four products, one per antenna. At four lanes it takes all
  // lanes for one cycle. At three lanes the products form one stream, three a
  // cycle: an entry starts on the lanes that the last antennas of the entry
  // before leave free, and its own last antennas take the lowest lanes in the
  // next cycle, so 4E products take ceil(4E / 3) cycles. A bank word is read
  // in the fourth cycle after the odd entry of its pair issues and written
  // three cycles (four at three lanes) after that.
  localparam int RMW_DISTANCE = (LANES == 4) ? 3 : 4;
  localparam int SPLIT_STAGES = (LANES == 4) ? 0 : 1;

  logic [7:0] entry_cycles;

  assign entry_cycles = (LANES == 4) ? entry_count : (ports16 ? 8'd182 : 8'd48);

  // BEAT COUNT
  logic       load_active;
  logic [3:0] load_port;
  logic [4:0] load_prb_in_subband;
  logic [4:0] load_subband;
  logic [8:0] expected_prb;
  logic       beat_accept;
  logic       start_match;
  logic       occasion_start;
  logic       beat_taken;
  logic       prb_end;
  logic       subband_end;
  logic       final_beat;
  logic       beat_mismatch;

  assign beat_accept = est_valid & est_ready;
  assign start_match = cfg.enable & (est_port == 4'd0) & (est_prb == cfg.first_prb);
  assign occasion_start = beat_accept & ~load_active & start_match;
  assign beat_taken = beat_accept & (load_active | start_match);
  assign prb_end = load_port == last_port;
  assign subband_end = prb_end & (load_prb_in_subband == last_prb_in_subband);
  assign final_beat = subband_end & (load_subband == cfg.num_subbands - 5'd1);
  assign beat_mismatch = (est_port != load_port) | (est_prb != expected_prb) | (est_last != final_beat);

  // The beat inputs arrive late in the cycle, so they reach these counters
  // only through the enables of their clock gates.
  logic count_clk;
  logic expected_clk;

  ocsi_icg u_count_gate (
    .clk         (clk),
    .enable      (beat_taken | rst),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst) begin
      load_active <= 1'b0;
      load_port <= '0;
      load_prb_in_subband <= '0;
      load_subband <= '0;
    end
    else begin
      load_active <= ~final_beat;
      load_port <= prb_end ? 4'd0 : load_port + 4'd1;
      if (prb_end) begin
        load_prb_in_subband <= subband_end ? 5'd0 : load_prb_in_subband + 5'd1;
      end
      if (subband_end) begin
        load_subband <= final_beat ? 5'd0 : load_subband + 5'd1;
      end
    end
  end

  // the expected PRB follows the copy while no occasion runs
  ocsi_icg u_expected_gate (
    .clk         (clk),
    .enable      ((beat_taken & prb_end) | ~load_active | rst),
    .test_enable (scan_en),
    .gated_clk   (expected_clk)
  );

  always_ff @(posedge expected_clk) begin
    if (rst) begin
      expected_prb <= '0;
    end
    else if (load_active) begin
      expected_prb <= expected_prb + 9'd1;
    end
    else begin
      expected_prb <= cfg.first_prb;
    end
  end

  // FRAMING ERROR
  logic error_before;
  logic error_next;

  assign error_before = frame_err & ~occasion_start;
  assign error_next = error_before | (beat_taken & beat_mismatch);

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_err <= 1'b0;
      frame_err_toggle <= 1'b0;
    end
    else begin
      frame_err <= error_next;
      frame_err_toggle <= frame_err_toggle ^ (error_next & ~error_before);
    end
  end

  // The grid table decides a pending write in this same cycle.
  assign first_beat_accept = occasion_start;

  // SLOT OCCUPANCY
  // fill_count counts the loaded beats of the PRB whose entries issue, and
  // next_count those of the following PRB, which go into slots whose rows
  // have issued.
  logic [4:0] fill_count;
  logic [4:0] next_count;
  logic       into_next;
  logic [3:0] write_slot;
  logic [4:0] fill_held;      // counts after this cycle without a beat
  logic [4:0] next_held;
  logic [4:0] fill_taken;     // and with one
  logic [4:0] next_taken;

  assign into_next = fill_count == port_count;
  assign write_slot = into_next ? next_count[3:0] : fill_count[3:0];

  // ENTRY ISSUE
  logic       issue_active;
  logic [3:0] row;
  logic [3:0] column;
  logic [7:0] entry;
  logic       odd_pending;
  logic [RMW_DISTANCE-2:0] odd_history;   // odd entries issued one cycle ago and earlier
  logic [4:0] prb_in_subband;
  logic [4:0] subband;
  logic       pair_ready;
  logic       lanes_free;
  logic       pair_clash;
  logic       even_issue;
  logic       odd_issue;
  logic       issue_now;
  logic       row_end;
  logic       prb_issued;
  logic       last_prb;
  logic [3:0] next_row;

  assign pair_ready = (row != 4'd0) | ({1'b0, column} + 5'd2 <= fill_count);
  // A pair whose odd entry would issue RMW_DISTANCE cycles after another's
  // would read its bank word in the cycle in which the other writes, so its
  // even entry waits one cycle. The odd entry follows at the next free lanes.
  assign even_issue = issue_active & ~odd_pending & pair_ready & lanes_free & ~pair_clash;
  assign odd_issue = odd_pending & lanes_free;
  assign issue_now = even_issue | odd_issue;
  assign row_end = column == last_port;
  assign prb_issued = odd_issue & row_end & (row == last_port);
  assign last_prb = (subband == cfg.num_subbands - 5'd1) & (prb_in_subband == last_prb_in_subband);
  assign next_row = row + 4'd1;

  // LANE SHARE
  if (LANES == 4) begin : g_whole_entries
    assign lanes_free = 1'b1;
    assign pair_clash = odd_history[RMW_DISTANCE-2];
    assign issue_held = 2'd0;
  end else begin : g_product_stream
    logic [1:0] held_lanes;     // lanes that the last antennas of the entry before take
    logic       odd_late;

    // After an even entry the odd one starts in the next cycle, or a cycle
    // later when the even entry's last antennas take every lane.
    assign lanes_free = held_lanes < 2'(LANES);
    assign odd_late = held_lanes + 2'(4 - LANES) >= 2'(LANES);
    assign pair_clash = odd_late ? odd_history[RMW_DISTANCE-3] : odd_history[RMW_DISTANCE-2];

    always_ff @(posedge clk) begin
      if (rst) begin
        held_lanes <= 2'd0;
        issue_held <= 2'd0;
      end
      else begin
        held_lanes <= issue_now ? held_lanes + 2'(4 - LANES) : 2'd0;
        issue_held <= held_lanes;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      odd_history <= '0;
      fill_count <= '0;
      next_count <= '0;
    end
    else begin
      odd_history <= {odd_history[RMW_DISTANCE-3:0], odd_issue};
      fill_count <= beat_taken ? fill_taken : fill_held;
      next_count <= beat_taken ? next_taken : next_held;
    end
  end

  logic pointer_clk;

  ocsi_icg u_pointer_gate (
    .clk         (clk),
    .enable      (issue_now | occasion_start | rst),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (rst) begin
      issue_active <= 1'b0;
      row <= '0;
      column <= '0;
      entry <= '0;
      odd_pending <= 1'b0;
      prb_in_subband <= '0;
      subband <= '0;
    end
    else begin
      if (occasion_start) begin
        issue_active <= 1'b1;
      end
      if (issue_now) begin
        odd_pending <= even_issue;
        entry <= entry + 8'd1;
        if (row_end) begin
          row <= next_row;
          column <= next_row;
        end
        else begin
          column <= column + 4'd1;
        end
      end
      if (prb_issued) begin
        row <= '0;
        column <= '0;
        entry <= '0;
        if (last_prb) begin
          issue_active <= 1'b0;
          prb_in_subband <= '0;
          subband <= '0;
        end
        else if (prb_in_subband == last_prb_in_subband) begin
          prb_in_subband <= '0;
          subband <= subband + 5'd1;
        end
        else begin
          prb_in_subband <= prb_in_subband + 5'd1;
        end
      end
    end
  end

  // ISSUE STAGE
  logic [3:0] issue_column;
  logic       issue_diagonal;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
    end
    else begin
      issue_valid <= issue_now;
    end
  end

  logic issue_clk;

  ocsi_icg u_issue_gate (
    .clk         (clk),
    .enable      (issue_now),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_column <= column;
    issue_entry <= entry;
    issue_subband <= subband;
    issue_first <= prb_in_subband == 5'd0;
    issue_diagonal <= row == column;
  end

  // READY
  // The next beat goes into a free slot, either of the issuing PRB or of the
  // following PRB where the slot's row has issued. Both outcomes of this
  // cycle's beat are worked out from registers, and the late beat_taken only
  // selects between them.
  logic [3:0] row_next;
  logic       ready_held;
  logic       ready_taken;
  logic       ready_next;

  always_comb begin
    row_next = row;
    if (issue_now & row_end) begin
      row_next = next_row;
    end
    fill_held = fill_count;
    next_held = next_count;
    fill_taken = into_next ? fill_count : fill_count + 5'd1;
    next_taken = into_next ? next_count + 5'd1 : next_count;
    if (prb_issued) begin
      row_next = '0;
      fill_held = next_count;
      next_held = '0;
      fill_taken = next_count + 5'd1;
      next_taken = '0;
    end
  end

  assign ready_held = load_active ? (fill_held != port_count) | (next_held < {1'b0, row_next}) : can_start;
  assign ready_taken = ~final_beat & ((fill_taken != port_count) | (next_taken < {1'b0, row_next}));
  assign ready_next = beat_taken ? ready_taken : ready_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      est_ready <= 1'b0;
    end
    else begin
      est_ready <= ready_next;
    end
  end

  // ACCUMULATION TAIL
  // The last entry issues at most entry_cycles + 2 cycles after the last
  // beat, and its bank write follows nine cycles later, ten at three lanes.
  logic       tail_start;
  logic [7:0] tail_count;
  logic       tail_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_start <= 1'b0;
      tail_active <= 1'b0;
      tail_count <= '0;
      acc_done <= 1'b0;
    end
    else begin
      tail_start <= beat_taken & final_beat;
      acc_done <= tail_active & (tail_count == 8'd0);
      if (tail_start) begin
        tail_active <= 1'b1;
        tail_count <= entry_cycles + 8'(11 + SPLIT_STAGES);
      end
      else if (tail_active) begin
        tail_count <= tail_count - 8'd1;
        if (tail_count == 8'd0) begin
          tail_active <= 1'b0;
        end
      end
    end
  end

  // SAMPLE BUFFER
  // Sixteen slots of one beat each. During beam power slot 2i holds y of
  // lanes 0 and 1 and slot 2i+1 that of lanes 2 and 3.
  logic [15:0][95:0] slot;
  logic [95:0]       even_data;
  logic [95:0]       odd_data;

  assign even_data = y_write ? y_write_data[95:0] : est_data;
  assign odd_data = y_write ? y_write_data[191:96] : est_data;

  for (genvar index = 0; index < 16; index++) begin : g_slot
    logic        slot_write;
    logic        slot_clk;
    logic [95:0] slot_data;

    assign slot_write = (beat_taken & (write_slot == 4'(index))) | (y_write & (y_write_index == 3'(index / 2)));

    ocsi_icg u_slot_gate (
      .clk         (clk),
      .enable      (slot_write),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_data <= (index % 2 == 0) ? even_data : odd_data;
    end

    assign slot[index] = slot_data;
  end

  // Entries of one row share slot i, so one multiplexer reads slot j and
  // slot i is kept in a row register, loaded at the diagonal entry. In the
  // beam power the row register takes slot 2i+1 one cycle ahead.
  logic [3:0]  column_select;
  logic [95:0] row_data;
  logic        row_load;
  logic        row_clk;

  assign column_select = y_mode ? y_read_slot : issue_column;
  assign sample_column = slot[column_select];
  assign row_load = y_mode ? y_row_load : issue_valid & issue_diagonal;

  ocsi_icg u_row_gate (
    .clk         (clk),
    .enable      (row_load),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_data <= sample_column;
  end

  assign sample_row = (~y_mode & issue_diagonal) ? sample_column : row_data;

`ifndef SYNTHESIS
  // The accumulation tail covers the last entry and its bank write.
  logic [4:0] issue_age;

  always_ff @(posedge clk) begin
    if (rst | issue_valid) begin
      issue_age <= '0;
    end
    else if (issue_age != 5'd31) begin
      issue_age <= issue_age + 5'd1;
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      a_tail_covers: assert (!(acc_done && (issue_active || issue_now || issue_age < 5'(9 + SPLIT_STAGES))))
        else $error("acc_done before the last entry is written");
    end
  end
`endif

endmodule
