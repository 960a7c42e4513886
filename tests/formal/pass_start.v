// ============================================================================
// pass_start.v    Invariants for the pass start mutant
// ============================================================================

// The proof's harness takes this text into its body. The design's registers
// appear as gold_r_NAME, the mutant's exempt ones as gate_r_NAME. Without
// its pass start the mutant keeps a pair READY where the design has it
// PASSING, and the design is PASSING only while its pass is active on that
// pair, where READY and PASSING read the same.

  localparam [2:0] FREE = 3'd0, READY = 3'd2, PASSING = 3'd3;
  localparam [3:0] PLAN_IDLE = 4'd0, PLAN_DONE = 4'd12;

  // Names
  wire [2:0] state_0 = gold_r_u_pairs_pair_state_0;
  wire [2:0] state_1 = gold_r_u_pairs_pair_state_1;
  wire       pass_active = gold_r_u_pass_pass_active;
  wire       pass_pair = gold_r_u_pass_pointer;
  wire       read_busy = gold_r_u_pass_read_stage1 || gold_r_u_pass_read_stage2 || gold_r_u_pass_held;
  wire       pairs_free = state_0 == FREE && state_1 == FREE;
  wire [3:0] plan_state = gold_r_u_plan_state;
  wire       plan_stopped = plan_state == PLAN_IDLE || plan_state == PLAN_DONE;

  always @* begin
    if (started) begin
      // Mutant state
      assert (gate_r_u_pairs_pair_state_0 == ((state_0 == PASSING) ? READY : state_0));
      assert (gate_r_u_pairs_pair_state_1 == ((state_1 == PASSING) ? READY : state_1));

      // PASSING only under the active pass
      assert (state_0 != PASSING || (pass_active && pass_pair == 1'b0));
      assert (state_1 != PASSING || (pass_active && pass_pair == 1'b1));

      // No pass outside a run
      assert (gold_r_u_run_run_busy || (plan_stopped && pairs_free && !pass_active));
      assert (!gold_r_u_run_finished || (plan_state == PLAN_DONE && pairs_free && !pass_active && !read_busy));

      // One j read in flight, within its pass
      assert (!read_busy || pass_active);
      assert (!(gold_r_u_pass_read_stage1 && gold_r_u_pass_read_stage2) && !(gold_r_u_pass_read_stage1 && gold_r_u_pass_held)
              && !(gold_r_u_pass_read_stage2 && gold_r_u_pass_held));
    end
  end
