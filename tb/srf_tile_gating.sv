// ============================================================================
// srf_tile_gating.sv    Pair gating assertions bound into the tile
// ============================================================================

module srf_tile_gating
  import srf_pkg::*;
(
  input logic                     clk,
  input logic                     reset_n,
  input logic                     scan_en,
  input logic [26:1]              valid,
  input logic [26:5]              live,
  input logic [31:0]              difference_x,
  input logic [31:0]              difference_y,
  input logic [31:0]              difference_z,
  input logic                     difference_occupied,
  input logic [3:0]               shift,
  input logic [39:0]              rc2,
  input logic [39:0]              eps2,
  input logic [$clog2(SLOTS)-1:0] pair_slot,
  input logic                     pair_slot_first,
  input logic                     pair_last,
  input logic [39:0]              contribution_x,
  input logic [39:0]              contribution_y,
  input logic [39:0]              contribution_z,
  input logic                     carry_x,
  input logic                     carry_y,
  input logic                     carry_z,
  input logic [119:0]             reaction
);

  localparam int COVERS = 8;

  localparam logic signed [63:0] NARROWED_MAX = 64'sd524287;

  int unsigned cycle_count = 0;
  int unsigned failures    = 0;
  int unsigned out_pairs   = 0;
  int unsigned live_pairs  = 0;
  int unsigned hits [COVERS];
  string       cover_name [COVERS];

  logic held_live;
  logic seen_live = 1'b0;
  logic beat_out;

  logic [5:3] reference_in   = '0;
  logic [5:3] reference_zero = '0;

  initial begin
    cover_name[0] = "out_after_live";
    cover_name[1] = "live_after_out";
    cover_name[2] = "beat_all_out";
    cover_name[3] = "slot0_out_clears_reaction";
    cover_name[4] = "drain_after_last_out";
    cover_name[5] = "reset_with_out_pairs_held";
    cover_name[6] = "zero_pair_eps2_zero";
    cover_name[7] = "zero_pair_eps2_set";
    for (int index = 0; index < COVERS; index++) begin
      hits[index] = 0;
    end
  end

  function automatic void fail(input string text);
    failures++;
    $error("GATING FAIL %s, cycle %0d", text, cycle_count);
  endfunction

  // Cycle and pair counts
  always @(posedge clk) begin
    cycle_count <= cycle_count + 1;
    if (reset_n === 1'b1 && valid[26] === 1'b1) begin
      if (live[26] === 1'b1) begin
        live_pairs <= live_pairs + 1;
      end
      else begin
        out_pairs <= out_pairs + 1;
      end
    end
  end

  // Live value held at stage 25
  // Kept here from the enable rule of the force values, so that the tile's
  // own flag is checked rather than trusted.
  always @(posedge clk) begin
    if (reset_n === 1'b0) begin
      held_live <= 1'b1;
    end
    else if (valid[25] === 1'b1) begin
      held_live <= live[25];
    end
    if (reset_n === 1'b1 && live[25] === 1'b1) begin
      seen_live <= 1'b1;
    end
  end

  // Every pair of the j beat at stage 26 out so far
  always @(posedge clk) begin
    if (valid[26] === 1'b1) begin
      beat_out <= !live[26] && (pair_slot_first || beat_out);
    end
  end

  // ==========================================================================
  // Gated stage registers, stages 5 to 24
  // ==========================================================================

  // A group that loads at stage n holds whenever live[n] is low. That takes
  // in every valid pair that is out, and the idle cycles as well.
  property held(stage, value);
    @(posedge clk) disable iff (reset_n !== 1'b1 || scan_en !== 1'b0)
      !live[stage] |=> $stable(value);
  endproperty

  // A group whose inputs are held reloads the value it holds, which no value
  // check sees, so its gated clock must also pulse only for a live pair.
  property pulsed(gated_clock, stage);
    @(posedge gated_clock) disable iff (reset_n !== 1'b1 || scan_en !== 1'b0)
      live[stage];
  endproperty

  // Softened term
  assert property (held(5, {srf_tile.u_soft.normalized_fraction, srf_tile.u_soft.normalized_parity,
                            srf_tile.u_soft.normalized_half}))
    else fail("softened term normalization (stage 5) loaded on a pair that is not live");

  assert property (pulsed(srf_tile.u_soft.normalize_clock, 5))
    else fail("softened term normalization clock (stage 5) pulsed on a pair that is not live");

  for (genvar step = 0; step < 7; step++) begin : gen_soft
    localparam int STAGE_PRODUCT = 6 + 2 * step;
    localparam int STAGE_SUM     = STAGE_PRODUCT + 1;

    assert property (held(STAGE_PRODUCT, {srf_tile.u_soft.gen_horner[step].high_register,
                                          srf_tile.u_soft.gen_horner[step].low_register,
                                          srf_tile.u_soft.gen_horner[step].carry_register,
                                          srf_tile.u_soft.gen_horner[step].parity_register,
                                          srf_tile.u_soft.gen_horner[step].half_register}))
      else fail($sformatf("softened term step %0d products (stage %0d) loaded on a pair that is not live",
                          step, STAGE_PRODUCT));

    assert property (held(STAGE_SUM, srf_tile.u_soft.gen_horner[step].term_register))
      else fail($sformatf("softened term step %0d sum (stage %0d) loaded on a pair that is not live",
                          step, STAGE_SUM));

    assert property (pulsed(srf_tile.u_soft.gen_horner[step].product_clock, STAGE_PRODUCT))
      else fail($sformatf("softened term step %0d product clock (stage %0d) pulsed on a pair that is not live",
                          step, STAGE_PRODUCT));

    assert property (pulsed(srf_tile.u_soft.gen_horner[step].sum_clock, STAGE_SUM))
      else fail($sformatf("softened term step %0d sum clock (stage %0d) pulsed on a pair that is not live",
                          step, STAGE_SUM));

    if (step < 6) begin : gen_carry
      assert property (held(STAGE_PRODUCT, srf_tile.u_soft.gen_horner[step].gen_carry.fraction_product_register))
        else fail($sformatf("softened term step %0d fraction (stage %0d) loaded on a pair that is not live",
                            step, STAGE_PRODUCT));

      assert property (held(STAGE_SUM, {srf_tile.u_soft.gen_horner[step].gen_carry.fraction_sum_register,
                                        srf_tile.u_soft.gen_horner[step].gen_carry.parity_sum_register,
                                        srf_tile.u_soft.gen_horner[step].gen_carry.half_sum_register}))
        else fail($sformatf("softened term step %0d carried fraction (stage %0d) loaded on a pair that is not live",
                            step, STAGE_SUM));
    end
  end

  // Correction argument line, stages 5 to 9
  for (genvar index = 0; index < 5; index++) begin : gen_argument
    assert property (held(5 + index, srf_tile.u_argument_delay.gen_stage[index].stage_register))
      else fail($sformatf("correction argument line (stage %0d) loaded on a pair that is not live",
                          5 + index));

    assert property (pulsed(srf_tile.u_argument_delay.gen_stage[index].stage_clock, 5 + index))
      else fail($sformatf("correction argument line clock (stage %0d) pulsed on a pair that is not live",
                          5 + index));
  end

  // Difference line, stages 5 to 21
  // Its first two stages (3 and 4) stay on valid.
  for (genvar index = 2; index < 19; index++) begin : gen_difference
    assert property (held(3 + index, srf_tile.u_difference_delay.gen_stage[index].stage_register))
      else fail($sformatf("difference line (stage %0d) loaded on a pair that is not live", 3 + index));

    assert property (pulsed(srf_tile.u_difference_delay.gen_stage[index].stage_clock, 3 + index))
      else fail($sformatf("difference line clock (stage %0d) pulsed on a pair that is not live", 3 + index));
  end

  // Correction polynomial, stages 10 to 19
  for (genvar step = 0; step < 5; step++) begin : gen_correct
    localparam int STAGE_LOW  = 10 + 2 * step;
    localparam int STAGE_HIGH = STAGE_LOW + 1;

    assert property (held(STAGE_LOW, {srf_tile.u_correct.gen_step[step].low_register,
                                      srf_tile.u_correct.gen_step[step].previous_register}))
      else fail($sformatf("correction step %0d low byte (stage %0d) loaded on a pair that is not live",
                          step, STAGE_LOW));

    assert property (held(STAGE_HIGH, srf_tile.u_correct.gen_step[step].term_register))
      else fail($sformatf("correction step %0d high byte (stage %0d) loaded on a pair that is not live",
                          step, STAGE_HIGH));

    assert property (pulsed(srf_tile.u_correct.gen_step[step].low_clock, STAGE_LOW))
      else fail($sformatf("correction step %0d low clock (stage %0d) pulsed on a pair that is not live",
                          step, STAGE_LOW));

    assert property (pulsed(srf_tile.u_correct.gen_step[step].high_clock, STAGE_HIGH))
      else fail($sformatf("correction step %0d high clock (stage %0d) pulsed on a pair that is not live",
                          step, STAGE_HIGH));

    if (step < 4) begin : gen_carry
      assert property (held(STAGE_LOW, srf_tile.u_correct.gen_step[step].gen_carry.argument_low_register))
        else fail($sformatf("correction step %0d argument (stage %0d) loaded on a pair that is not live",
                            step, STAGE_LOW));

      assert property (held(STAGE_HIGH, srf_tile.u_correct.gen_step[step].gen_carry.argument_high_register))
        else fail($sformatf("correction step %0d argument (stage %0d) loaded on a pair that is not live",
                            step, STAGE_HIGH));
    end
    else begin : gen_final
      assert property (held(STAGE_LOW, srf_tile.u_correct.gen_step[step].gen_final.argument_byte_register))
        else fail($sformatf("correction step %0d argument byte (stage %0d) loaded on a pair that is not live",
                            step, STAGE_LOW));
    end
  end

  // Kernel, stages 19 to 22
  assert property (held(19, {srf_tile.u_kernel.shift_soft, srf_tile.u_kernel.shift_correction,
                             srf_tile.u_kernel.reference_20}))
    else fail("kernel alignment (stage 19) loaded on a pair that is not live");

  assert property (held(20, {srf_tile.u_kernel.difference, srf_tile.u_kernel.reference_21}))
    else fail("kernel difference (stage 20) loaded on a pair that is not live");

  assert property (held(21, {srf_tile.u_kernel.magnitude, srf_tile.u_kernel.leading_zeros,
                             srf_tile.u_kernel.sign_22, srf_tile.u_kernel.zero_22,
                             srf_tile.u_kernel.exponent_base}))
    else fail("kernel magnitude (stage 21) loaded on a pair that is not live");

  assert property (held(22, {srf_tile.u_kernel.kernel_zero, srf_tile.u_kernel.kernel_sign,
                             srf_tile.u_kernel.kernel_exponent, srf_tile.u_kernel.kernel_significand}))
    else fail("kernel rounding (stage 22) loaded on a pair that is not live");

  assert property (pulsed(srf_tile.u_kernel.align_clock, 19))
    else fail("kernel alignment clock (stage 19) pulsed on a pair that is not live");

  assert property (pulsed(srf_tile.u_kernel.difference_clock, 20))
    else fail("kernel difference clock (stage 20) pulsed on a pair that is not live");

  assert property (pulsed(srf_tile.u_kernel.magnitude_clock, 21))
    else fail("kernel magnitude clock (stage 21) pulsed on a pair that is not live");

  assert property (pulsed(srf_tile.u_kernel.round_clock, 22))
    else fail("kernel rounding clock (stage 22) pulsed on a pair that is not live");

  // Force, stages 22 to 24
  assert property (held(22, {srf_tile.u_force.magnitude_x, srf_tile.u_force.magnitude_y,
                             srf_tile.u_force.magnitude_z, srf_tile.u_force.negative_x,
                             srf_tile.u_force.negative_y, srf_tile.u_force.negative_z}))
    else fail("force magnitudes (stage 22) loaded on a pair that is not live");

  assert property (held(23, {srf_tile.u_force.high_x, srf_tile.u_force.high_y, srf_tile.u_force.high_z,
                             srf_tile.u_force.low_x, srf_tile.u_force.low_y, srf_tile.u_force.low_z,
                             srf_tile.u_force.left_24, srf_tile.u_force.left_amount_24,
                             srf_tile.u_force.right_amount_24, srf_tile.u_force.zero_24,
                             srf_tile.u_force.flip_x_24, srf_tile.u_force.flip_y_24,
                             srf_tile.u_force.flip_z_24}))
    else fail("force half products (stage 23) loaded on a pair that is not live");

  assert property (held(24, {srf_tile.u_force.product_x, srf_tile.u_force.product_y,
                             srf_tile.u_force.product_z, srf_tile.u_force.left,
                             srf_tile.u_force.left_amount, srf_tile.u_force.right_amount,
                             srf_tile.u_force.zero, srf_tile.u_force.flip_x_25,
                             srf_tile.u_force.flip_y_25, srf_tile.u_force.flip_z_25}))
    else fail("force products (stage 24) loaded on a pair that is not live");

  assert property (pulsed(srf_tile.u_force.magnitude_clock, 22))
    else fail("force magnitude clock (stage 22) pulsed on a pair that is not live");

  assert property (pulsed(srf_tile.u_force.half_clock, 23))
    else fail("force half product clock (stage 23) pulsed on a pair that is not live");

  assert property (pulsed(srf_tile.u_force.product_clock, 24))
    else fail("force product clock (stage 24) pulsed on a pair that is not live");

  // ==========================================================================
  // Force values and j reaction, stages 25 and 26
  // ==========================================================================

  // An out pair reaches the adders as zero.
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || scan_en !== 1'b0)
      valid[26] && !live[26] |-> {contribution_x, contribution_y, contribution_z} === '0
                                 && {carry_x, carry_y, carry_z} === 3'b000)
    else fail($sformatf("force values not zero for an out pair at stage 26: x %h+%b y %h+%b z %h+%b",
                        contribution_x, carry_x, contribution_y, carry_y, contribution_z, carry_z));

  // The values load only on a live pair or on the first out pair after one.
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || scan_en !== 1'b0)
      !(valid[25] && (live[25] || held_live)) |=>
        $stable({contribution_x, contribution_y, contribution_z, carry_x, carry_y, carry_z}))
    else fail("force values (stage 25) loaded on an out pair after an out pair, or with no pair");

  assert property (@(posedge srf_tile.u_force.value_clock) disable iff (reset_n !== 1'b1 || scan_en !== 1'b0)
      valid[25] && (live[25] || held_live))
    else fail("force value clock (stage 25) pulsed on an out pair after an out pair, or with no pair");

  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || scan_en !== 1'b0)
      valid[26] && !live[26] && !pair_slot_first |=> $stable(reaction))
    else fail("j reaction loaded on an out pair after slot 0");

  assert property (@(posedge srf_tile.u_accumulate.reaction_clock) disable iff (reset_n !== 1'b1 || scan_en !== 1'b0)
      valid[26] && (live[26] || pair_slot_first))
    else fail("j reaction clock pulsed on an out pair after slot 0, or with no pair");

  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || scan_en !== 1'b0)
      valid[26] && !live[26] && pair_slot_first |=> reaction === '0)
    else fail($sformatf("j reaction %h, not 0, after an out pair in slot 0", reaction));

  // ==========================================================================
  // Cutoff reference, stages 2 to 5
  // ==========================================================================

  // Narrowed difference
  // Rounds on the remainder as the specification writes it, not on the
  // round and sticky bits of the tile's narrowing.
  function automatic logic signed [63:0] narrowed(input logic [31:0] difference, input logic [3:0] k);
    logic signed [63:0] quotient;
    logic signed [63:0] remainder;
    logic signed [63:0] half;

    quotient = 64'($signed(difference)) >>> k;
    remainder = 64'(difference) & ((64'sd1 << k) - 64'sd1);
    half = (64'sd1 << k) >>> 1;
    if (k != 4'd0 && (remainder > half || (remainder == half && quotient[0]))) begin
      quotient = quotient + 64'sd1;
    end
    return quotient;
  endfunction

  // Pair in and r2 = 0, in that order
  // An empty slot holds unknown positions, and the configuration may be
  // unknown until a pair needs it. Any other unknown input gives an unknown
  // answer, which the assertion fails.
  function automatic logic [1:0] cutoff(input logic [31:0] difference [3], input logic occupied);
    logic signed [63:0] value;
    logic signed [63:0] r2;
    logic               overflow;

    if ($isunknown(occupied)) begin
      return 2'bxx;
    end
    if (!occupied) begin
      return 2'b00;
    end
    if ($isunknown({difference[0], difference[1], difference[2], shift})) begin
      return 2'bxx;
    end

    r2 = 64'sd0;
    overflow = 1'b0;
    for (int axis = 0; axis < 3; axis++) begin
      value = narrowed(difference[axis], shift);
      if (difference[axis] == 32'h8000_0000 || value > NARROWED_MAX || value < -NARROWED_MAX) begin
        overflow = 1'b1;
      end
      r2 = r2 + value * value;
    end

    if (overflow) begin
      return 2'b00;
    end
    if ($isunknown({rc2, eps2})) begin
      return 2'bxx;
    end
    return {r2 < 64'(rc2) && r2 + 64'(eps2) != 64'sd0, r2 == 64'sd0};
  endfunction

  // Reference line
  // The stage-1 difference registers hold the pair of stage 2, and the
  // configuration stays fixed while pairs are in flight.
  always @(posedge clk) begin
    if (valid[2] === 1'b1) begin
      {reference_in[3], reference_zero[3]} <= cutoff('{difference_x, difference_y, difference_z},
                                                     difference_occupied);
    end
    else begin
      {reference_in[3], reference_zero[3]} <= 2'b00;
    end
    reference_in[5:4] <= reference_in[4:3];
    reference_zero[5:4] <= reference_zero[4:3];
  end

  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || scan_en !== 1'b0)
      live[5] === (valid[5] && reference_in[5]))
    else fail($sformatf("cutoff (stage 5) live %b against the reference's in %b, valid %b, r2 = 0 %b",
                        $sampled(live[5]), $sampled(reference_in[5]), $sampled(valid[5]),
                        $sampled(reference_zero[5])));

  // ==========================================================================
  // Live chain
  // ==========================================================================

  for (genvar stage = 5; stage <= 26; stage++) begin : gen_live
    assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
        live[stage] |-> valid[stage])
      else fail($sformatf("live[%0d] set without valid[%0d]", stage, stage));
  end

  assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
      !$isunknown(valid) |-> !$isunknown(live))
    else fail($sformatf("live %b unknown with valid %b known after reset", live, valid));

  // ==========================================================================
  // Covers
  // ==========================================================================

  cover property (@(posedge clk) disable iff (reset_n !== 1'b1)
      valid[26] && live[26] ##1 valid[26] && !live[26])
    hits[0]++;

  cover property (@(posedge clk) disable iff (reset_n !== 1'b1)
      valid[26] && !live[26] ##1 valid[26] && live[26])
    hits[1]++;

  cover property (@(posedge clk) disable iff (reset_n !== 1'b1)
      valid[26] && !live[26] && pair_slot == $clog2(SLOTS)'(SLOTS - 1) && beat_out)
    hits[2]++;

  cover property (@(posedge clk) disable iff (reset_n !== 1'b1)
      valid[26] && !live[26] && pair_slot_first && reaction != '0)
    hits[3]++;

  cover property (@(posedge clk) disable iff (reset_n !== 1'b1)
      valid[26] && !live[26] && pair_last ##1 srf_tile.u_accumulate.drain_load)
    hits[4]++;

  // The first cycle of a reset, with out pairs in the gated stages over the
  // values of an earlier live pair
  cover property (@(posedge clk)
      reset_n === 1'b0 && $past(reset_n) === 1'b1 && seen_live && |(valid[25:5] & ~live[25:5]))
    hits[5]++;

  // Pairs of n = 0 on every axis, out with EPS2 = 0 and in otherwise. Their
  // result is zero either way, so only the cutoff reference tells them apart.
  cover property (@(posedge clk) disable iff (reset_n !== 1'b1)
      valid[5] && reference_zero[5] && eps2 == '0)
    hits[6]++;

  cover property (@(posedge clk) disable iff (reset_n !== 1'b1)
      valid[5] && reference_zero[5] && eps2 != '0)
    hits[7]++;

  // Summary
  final begin
    for (int index = 0; index < COVERS; index++) begin
      $display("GATING COVER %s %0d", cover_name[index], hits[index]);
    end
    $display("GATING SUMMARY covers %0d failures %0d live_pairs %0d out_pairs %0d cycles %0d",
             COVERS, failures, live_pairs, out_pairs, cycle_count);
  end

endmodule

bind srf_tile srf_tile_gating u_gating (.*);
