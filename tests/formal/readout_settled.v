// ============================================================================
// readout_settled.v    Invariants for the readout's settled-pair mutant
// ============================================================================

// The proof's harness takes this text into its body. The design's registers
// appear as gold_r_NAME, its nets as gold_n_NAME, the mutant's as gate_r_NAME.
// The last assertion is the lemma: when the readout finishes a pair, no
// update of that pair is in flight, so the settled term never decides.

  // ---------------------------------------------------------------------------
  // Names
  // ---------------------------------------------------------------------------

  localparam [2:0] FREE = 3'd0, FILLING = 3'd1, READY = 3'd2, PASSING = 3'd3, SETTLING = 3'd4;
  localparam [3:0] PLAN_IDLE = 4'd0, PLAN_PROBE = 4'd2, PLAN_PROBE_WAIT = 4'd3, PLAN_SPLIT = 4'd4,
                   PLAN_GROUP_WAIT = 4'd6, PLAN_OPEN = 4'd7, PLAN_LIST = 4'd8, PLAN_LIST_WAIT = 4'd9,
                   PLAN_NEXT_GROUP = 4'd10, PLAN_DONE = 4'd12;
  localparam [1:0] REQUEST_PROBE = 2'd0, REQUEST_GROUP = 2'd1, REQUEST_LIST = 2'd2;

  wire [2:0] state_0 = gold_r_u_pairs_pair_state_0;
  wire [2:0] state_1 = gold_r_u_pairs_pair_state_1;
  wire [8:0] length_0 = gold_r_u_pairs_gen_pair_0_length;
  wire [8:0] length_1 = gold_r_u_pairs_gen_pair_1_length;
  wire [8:0] own_0 = gold_r_u_pairs_gen_pair_0_own;
  wire [8:0] own_1 = gold_r_u_pairs_gen_pair_1_own;
  wire [8:0] written_0 = gold_r_u_pairs_gen_pair_0_written;
  wire [8:0] written_1 = gold_r_u_pairs_gen_pair_1_written;
  wire [3:0] flight_0 = gold_r_u_pairs_gen_pair_0_in_flight;
  wire [3:0] flight_1 = gold_r_u_pairs_gen_pair_1_in_flight;
  wire listed_0 = state_0 == READY || state_0 == PASSING || state_0 == SETTLING;
  wire listed_1 = state_1 == READY || state_1 == PASSING || state_1 == SETTLING;

  wire       pass_active = gold_r_u_pass_pass_active;
  wire       pass_pair = gold_r_u_pass_pointer;
  wire       read_busy = gold_r_u_pass_read_stage1 || gold_r_u_pass_read_stage2 || gold_r_u_pass_held;
  wire [8:0] read_entry = gold_r_u_pass_read_entry;
  wire [8:0] jparted = read_entry - {8'd0, read_busy};
  wire [8:0] pass_length = pass_pair ? length_1 : length_0;
  wire [8:0] pass_own = pass_pair ? own_1 : own_0;
  wire [2:0] pass_state = pass_pair ? state_1 : state_0;
  wire [8:0] pass_issued = (jparted > pass_own) ? jparted - pass_own : 9'd0;
  wire       pass_release = gold_n_u_pass_pass_release;

  wire [3:0] plan_state = gold_r_u_plan_state;
  wire       plan_pair = gold_r_u_plan_pair;
  wire       plan_stopped = plan_state == PLAN_IDLE || plan_state == PLAN_DONE;
  wire       plan_filling = plan_state == PLAN_LIST || plan_state == PLAN_LIST_WAIT;
  wire       pairs_free = state_0 == FREE && state_1 == FREE;

  wire       readout_pair = gold_r_u_readout_pointer;
  wire [2:0] readout_state = readout_pair ? state_1 : state_0;
  wire [8:0] readout_length = readout_pair ? length_1 : length_0;
  wire [8:0] readout_own = readout_pair ? own_1 : own_0;
  wire [8:0] readout_written = readout_pair ? written_1 : written_0;
  wire [3:0] readout_flight = readout_pair ? flight_1 : flight_0;
  wire       readout_through = gold_r_u_readout_active && gold_r_u_readout_entry == gold_r_u_readout_length
                               && gold_r_u_readout_returning == 3'd0 && readout_state == SETTLING;

  // ---------------------------------------------------------------------------
  // Updates in flight: write-back stages 0 to 38, the write register (39)
  // and the two return registers (40, 41)
  // ---------------------------------------------------------------------------

  wire [41:0] slot_update;
  wire [41:0] slot_pair;
  wire [41:0] slot_last;

  genvar slot;
  for (slot = 0; slot < 39; slot = slot + 1) begin : line_slot
    assign slot_update[slot] = gold_r_u_wbline_stage_valid[slot] && !gold_n_u_wbline_stage[slot * 13 + 12];
    assign slot_pair[slot]   = gold_n_u_wbline_stage[slot * 13 + 11];
    assign slot_last[slot]   = gold_n_u_wbline_stage[slot * 13 + 1];
  end

  assign slot_update[41:39] = {gold_r_return_react_2_2, gold_r_return_react_1_1, gold_r_u_rmw_write};
  assign slot_pair[41:39]   = {gold_n_return_pair[2:1], gold_r_u_rmw_write_pair};
  assign slot_last[41:39]   = {gold_n_return_last[2:1], gold_r_u_rmw_last_pass};

  function [5:0] count;
    input [41:0] bits;
    integer index;
    begin
      count = 0;
      for (index = 0; index < 42; index = index + 1)
        count = count + bits[index];
    end
  endfunction

  // The youngest update is a last-pass one, or there is none
  function youngest_last;
    input [41:0] updates;
    input [41:0] flags;
    integer index;
    reg found;
    begin
      youngest_last = 1'b1;
      found = 1'b0;
      for (index = 0; index < 42; index = index + 1)
        if (updates[index] && !found) begin
          found = 1'b1;
          youngest_last = flags[index];
        end
    end
  endfunction

  wire [41:0] update_0 = slot_update & ~slot_pair;
  wire [41:0] update_1 = slot_update & slot_pair;
  wire [5:0]  last_0 = count(update_0 & slot_last);
  wire [5:0]  last_1 = count(update_1 & slot_last);

  reg spaced;
  integer first;
  integer second;
  always @* begin
    spaced = 1'b1;
    for (first = 0; first < 42; first = first + 1)
      for (second = first + 1; second < 42 && second < first + 4; second = second + 1)
        if (slot_update[first] && slot_update[second])
          spaced = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Groups: running from the first j beat of a group to its last
  // ---------------------------------------------------------------------------

  wire jpart = gold_n_u_pass_jpart;
  reg  running;

  always @(posedge clk) begin
    if (!rst_n)
      running <= 1'b0;
    else if (jpart && gold_r_u_pass_entry_last)
      running <= 1'b0;
    else if (jpart && gold_r_u_pass_entry_first)
      running <= 1'b1;
  end

  wire       pass_first = gold_n_u_pairs_pair_first[pass_pair];
  wire       pass_last = gold_n_u_pairs_pair_last[pass_pair];
  wire       shadow_busy = gold_r_u_pass_shadow_busy;
  wire       issue_parity = gold_r_u_plan_group_parity;
  wire       pass_parity = gold_r_u_pass_pass_parity;
  wire       pending_0 = state_0 == READY || state_0 == PASSING;
  wire       pending_1 = state_1 == READY || state_1 == PASSING;
  wire       plan_lists = plan_state == PLAN_OPEN || plan_filling;
  wire       plan_inside = plan_lists && !gold_r_u_plan_first_list;
  wire       outstanding = gold_r_u_plan_creq_valid || gold_r_u_intake_request_open || gold_r_u_intake_beat_valid
                           || gold_r_u_intake_answer_done;
  wire       newest_pair = (pending_0 && pending_1) ? !pass_pair : pass_pair;

  // ---------------------------------------------------------------------------
  // Cell plan: probed counts and what is left of the neighbourhood
  // ---------------------------------------------------------------------------

  wire [15:0] counts [0:13];
  assign counts[0]  = gold_r_u_plan_gen_count_0_count;
  assign counts[1]  = gold_r_u_plan_gen_count_1_count;
  assign counts[2]  = gold_r_u_plan_gen_count_2_count;
  assign counts[3]  = gold_r_u_plan_gen_count_3_count;
  assign counts[4]  = gold_r_u_plan_gen_count_4_count;
  assign counts[5]  = gold_r_u_plan_gen_count_5_count;
  assign counts[6]  = gold_r_u_plan_gen_count_6_count;
  assign counts[7]  = gold_r_u_plan_gen_count_7_count;
  assign counts[8]  = gold_r_u_plan_gen_count_8_count;
  assign counts[9]  = gold_r_u_plan_gen_count_9_count;
  assign counts[10] = gold_r_u_plan_gen_count_10_count;
  assign counts[11] = gold_r_u_plan_gen_count_11_count;
  assign counts[12] = gold_r_u_plan_gen_count_12_count;
  assign counts[13] = gold_r_u_plan_gen_count_13_count;

  wire [3:0]  neighbour = gold_r_u_plan_neighbour;
  wire [19:0] total = gold_r_u_plan_total;
  wire [19:0] remaining = gold_r_u_plan_remaining;
  wire [15:0] cell_offset = gold_r_u_plan_cell_offset;

  // Sums of the probed counts, kept beside the planner: sum k holds the
  // counts of the neighbours before neighbour k
  wire        probe_answer = plan_state == PLAN_PROBE_WAIT && gold_r_u_intake_answer_done;
  wire [19:0] sum [0:14];
  assign sum[0] = 20'd0;

  genvar cell;
  for (cell = 0; cell < 14; cell = cell + 1) begin : count_sum
    reg [19:0] through;
    always @(posedge clk)
      if (probe_answer && neighbour == cell)
        through <= sum[cell] + {4'd0, gold_r_u_intake_answer_count};
    assign sum[cell + 1] = through;
  end

  // Entries listed so far in this walk of the neighbourhood
  reg [19:0] taken;
  always @(posedge clk) begin
    if (gold_n_u_plan_lists_begin)
      taken <= 20'd0;
    else if (gold_n_u_plan_list_answer)
      taken <= taken + {11'd0, gold_r_u_plan_take};
  end

  wire        plan_probing = plan_state == PLAN_PROBE || plan_state == PLAN_PROBE_WAIT;
  wire        plan_cell = plan_state >= PLAN_SPLIT && plan_state <= PLAN_NEXT_GROUP;
  wire        plan_resident = gold_r_u_plan_resident;

  // ---------------------------------------------------------------------------
  // Invariants of the planner by neighbour
  // ---------------------------------------------------------------------------

  for (cell = 0; cell < 14; cell = cell + 1) begin : count_check
    always @* begin
      if (started) begin
        if ((plan_probing && cell < neighbour) || plan_cell)
          assert (sum[cell + 1] == sum[cell] + {4'd0, counts[cell]});
        if (plan_probing && neighbour == cell)
          assert (total == sum[cell] && total <= 20'd65535 * cell);
        if ((plan_probing && cell <= neighbour) || plan_cell)
          assert (sum[cell] <= total);
        if (plan_lists && neighbour == cell)
          assert (cell_offset <= counts[cell] && taken == sum[cell] + {4'd0, cell_offset}
                  && {4'd0, counts[cell] - cell_offset} <= remaining);
        if (plan_state == PLAN_LIST_WAIT && neighbour == cell)
          assert ({7'd0, gold_r_u_plan_take} <= counts[cell] - cell_offset);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Invariants of the design
  // ---------------------------------------------------------------------------

  always @* begin
    if (started) begin
      // Run and pass state
      assert (gold_r_u_run_run_busy || (plan_stopped && pairs_free && !pass_active));
      assert (!gold_r_u_run_finished || (plan_state == PLAN_DONE && pairs_free && !pass_active && !read_busy));
      assert (!read_busy || pass_active);
      assert (!(gold_r_u_pass_read_stage1 && gold_r_u_pass_read_stage2) && !(gold_r_u_pass_read_stage1 && gold_r_u_pass_held)
              && !(gold_r_u_pass_read_stage2 && gold_r_u_pass_held));
      assert ((state_0 == PASSING) == (pass_active && pass_pair == 1'b0));
      assert ((state_1 == PASSING) == (pass_active && pass_pair == 1'b1));
      assert (!plan_filling || (plan_pair ? state_1 : state_0) == FILLING);

      // Groups and list order
      assert ((issue_parity ^ pass_parity) == (shadow_busy ^ running));
      assert (!gold_r_u_pass_group_loaded || shadow_busy);
      assert (!gold_r_u_intake_part_ready || gold_r_u_intake_request_open);
      assert (outstanding == (plan_state == PLAN_PROBE_WAIT || plan_state == PLAN_GROUP_WAIT || plan_state == PLAN_LIST_WAIT));
      assert (!outstanding || gold_r_u_intake_kind == ((plan_state == PLAN_PROBE_WAIT) ? REQUEST_PROBE : (plan_state == PLAN_GROUP_WAIT) ? REQUEST_GROUP : REQUEST_LIST));
      assert (!gold_r_u_plan_creq_valid || (!gold_r_u_intake_request_open && !gold_r_u_intake_beat_valid && !gold_r_u_intake_answer_done));
      assert (!(gold_r_u_intake_beat_valid && gold_r_u_intake_beat_last) || !gold_r_u_intake_request_open);
      assert (!(gold_r_u_intake_beat_valid && !gold_r_u_intake_beat_last) || gold_r_u_intake_request_open);
      assert (!gold_r_u_intake_answer_done || (!gold_r_u_intake_beat_valid && !gold_r_u_intake_request_open));
      assert (!gold_r_u_intake_answer_group || (gold_r_u_intake_answer_done && gold_r_u_intake_kind == REQUEST_GROUP));
      assert (!(gold_r_u_intake_kind == REQUEST_GROUP && (gold_r_u_plan_creq_valid || gold_r_u_intake_request_open || gold_r_u_intake_beat_valid))
              || (shadow_busy && !gold_r_u_pass_group_loaded));
      assert (!gold_r_u_intake_answer_group || (shadow_busy && !gold_r_u_pass_group_loaded));
      assert (gold_r_u_run_run_busy || (!shadow_busy && !running));
      assert (!gold_r_u_run_finished || (!shadow_busy && !running));
      assert (!pass_active || running == (jparted != 9'd0 || !pass_first));
      assert (pass_active || pass_state != READY || running == !pass_first);
      assert (!listed_0 || !gold_n_u_pairs_pair_resident[0] || (gold_n_u_pairs_pair_first[0] && gold_n_u_pairs_pair_last[0]));
      assert (!listed_1 || !gold_n_u_pairs_pair_resident[1] || (gold_n_u_pairs_pair_first[1] && gold_n_u_pairs_pair_last[1]));
      assert ((plan_pair ^ pass_pair) == (pending_0 ^ pending_1));
      assert (!(pass_pair ? pending_0 : pending_1) || (pass_pair ? pending_1 : pending_0));
      assert (!(pending_0 && pending_1) || gold_n_u_pairs_pair_first[!pass_pair] == pass_last);
      assert (!(pending_0 || pending_1) || gold_n_u_pairs_pair_last[newest_pair] == !plan_inside);
      assert (pending_0 || pending_1 || running == plan_inside);

      // Cell plan
      assert (!plan_probing || neighbour <= 4'd13);
      assert (!plan_cell || total == sum[14]);
      assert (!plan_lists || (remaining + taken == total && remaining != 20'd0 && neighbour <= 4'd13));
      assert (plan_state != PLAN_LIST_WAIT || gold_r_u_plan_take != 9'd0);
      assert (plan_state != PLAN_LIST || gold_r_u_plan_length < 9'd256);
      assert (!(plan_cell && plan_state != PLAN_SPLIT) || counts[0] != 16'd0);
      assert (!(plan_cell && plan_state != PLAN_SPLIT) || !plan_resident || total <= 20'd256);
      assert (!plan_lists || !plan_resident || gold_r_u_plan_first_list);
      assert (!plan_filling || !plan_resident || {11'd0, gold_r_u_plan_length} + remaining == total);
      assert (plan_state != PLAN_OPEN || !plan_resident || remaining == total);

      // Lists
      assert (!plan_filling || (gold_r_u_plan_own <= gold_r_u_plan_length && gold_r_u_plan_length <= 9'd256));
      assert (plan_state != PLAN_LIST_WAIT || {1'b0, gold_r_u_plan_length} + {1'b0, gold_r_u_plan_take} <= 10'd256);
      assert (!listed_0 || (own_0 <= length_0 && length_0 <= 9'd256));
      assert (!listed_1 || (own_1 <= length_1 && length_1 <= 9'd256));

      // Pass position
      assert (!pass_active || (read_entry >= 9'd1 && read_entry <= pass_length));
      assert (!read_busy || (gold_r_u_pass_entry_noreact == (read_entry - 9'd1 < pass_own)
                             && gold_r_u_pass_entry_final == (read_entry == pass_length)
                             && gold_r_u_pass_entry_last == (pass_last && read_entry == pass_length)
                             && gold_r_u_pass_entry_first == (pass_first && read_entry == 9'd1)));

      // Updates in flight
      assert (spaced);
      assert (!slot_update[0] || gold_r_u_pass_gap >= 3'd3);
      assert (!slot_update[1] || gold_r_u_pass_gap >= 3'd2);
      assert (!slot_update[2] || gold_r_u_pass_gap >= 3'd1);
      assert ({2'b00, flight_0} == count(update_0));
      assert ({2'b00, flight_1} == count(update_1));
      assert (listed_0 || flight_0 == 4'd0);
      assert (listed_1 || flight_1 == 4'd0);
      assert (!listed_0 || own_0 != length_0 || flight_0 == 4'd0);
      assert (!listed_1 || own_1 != length_1 || flight_1 == 4'd0);

      // Last-pass writes by pair state
      assert (state_0 != READY || (written_0 == 9'd0 && last_0 == 6'd0));
      assert (state_1 != READY || (written_1 == 9'd0 && last_1 == 6'd0));
      assert (state_0 != SETTLING || ({1'b0, written_0} + {4'd0, last_0} == {1'b0, length_0 - own_0}
                                  && (length_0 == own_0 || youngest_last(update_0, slot_last))));
      assert (state_1 != SETTLING || ({1'b0, written_1} + {4'd0, last_1} == {1'b0, length_1 - own_1}
                                  && (length_1 == own_1 || youngest_last(update_1, slot_last))));
      assert (state_0 != PASSING || (pass_release ? ({1'b0, written_0} + {4'd0, last_0} == {1'b0, pass_issued}
                                                  && (pass_issued == 9'd0 || youngest_last(update_0, slot_last)))
                                               : (written_0 == 9'd0 && last_0 == 6'd0)));
      assert (state_1 != PASSING || (pass_release ? ({1'b0, written_1} + {4'd0, last_1} == {1'b0, pass_issued}
                                                  && (pass_issued == 9'd0 || youngest_last(update_1, slot_last)))
                                               : (written_1 == 9'd0 && last_1 == 6'd0)));

      // Readout
      assert (!gold_r_u_readout_active || (listed_0 && readout_pair == 1'b0) || (listed_1 && readout_pair == 1'b1));
      assert (!gold_r_u_readout_active || (gold_r_u_readout_length == readout_length
                                           && readout_own <= gold_r_u_readout_entry
                                           && gold_r_u_readout_entry <= readout_length
                                           && {1'b0, gold_r_u_readout_entry} <= {1'b0, readout_own} + {1'b0, readout_written}));

      // The finish needs no test of the updates in flight
      assert (!readout_through || readout_flight == 4'd0);
    end
  end
