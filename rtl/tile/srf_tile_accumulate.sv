// ============================================================================
// srf_tile_accumulate.sv    i sum ring, drain registers and j reaction
// ============================================================================

module srf_tile_accumulate
  import srf_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     scan_en,

  input  logic                     pair_valid,
  input  logic                     pair_live,
  input  logic [$clog2(SLOTS)-1:0] pair_slot,
  input  logic                     pair_slot_first,
  input  logic                     pair_first,
  input  logic                     pair_last,
  input  logic                     pair_noreact,
  input  logic [39:0]              contribution_x,
  input  logic [39:0]              contribution_y,
  input  logic [39:0]              contribution_z,
  input  logic                     carry_x,
  input  logic                     carry_y,
  input  logic                     carry_z,

  input  logic [$clog2(SLOTS)-1:0] drain_slot,

  output logic                     reaction_ready,
  output logic [119:0]             reaction,
  output logic [119:0]             drained
);

  localparam int INDEX_BITS = $clog2(SLOTS);

  logic                  ring_clock;
  logic                  reaction_clock;

  logic [39:0]           contribution [3];
  logic                  carry [3];
  logic                  reaction_load;
  logic [119:0]          ring [SLOTS];
  logic [119:0]          drain [SLOTS];
  logic [119:0]          force_sum;
  logic [119:0]          reaction_sum;
  logic                  drain_load;
  logic [INDEX_BITS-1:0] drain_load_slot;

  assign contribution[0] = contribution_x;
  assign contribution[1] = contribution_y;
  assign contribution[2] = contribution_z;
  assign carry[0] = carry_x;
  assign carry[1] = carry_y;
  assign carry[2] = carry_z;

  // Component adders
  // A contribution c arrives as a word w and a carry k with c = w + k, so the
  // reaction adds -c as ~w + (1 - k).
  for (genvar axis = 0; axis < 3; axis++) begin : gen_axis
    logic [39:0] force_base;
    logic [39:0] reaction_base;

    assign force_base = pair_first ? 40'd0 : ring[0][40*axis +: 40];
    assign force_sum[40*axis +: 40] = force_base + contribution[axis] + {39'd0, carry[axis]};

    assign reaction_base = pair_slot_first ? 40'd0 : reaction[40*axis +: 40];
    assign reaction_sum[40*axis +: 40] = reaction_base + ~contribution[axis] + {39'd0, ~carry[axis]};
  end

  // i sum ring, one place per pair
  srf_icg u_ring_gate (
    .clk         (clk),
    .enable      (pair_valid),
    .test_enable (scan_en),
    .gclk        (ring_clock)
  );

  always_ff @(posedge ring_clock) begin
    for (int slot = 0; slot < SLOTS - 1; slot++) begin
      ring[slot] <= ring[slot+1];
    end
    ring[SLOTS-1] <= force_sum;
  end

  // Drain registers
  // A slot's final sum is taken from the tail of the ring a cycle after its
  // last pair, so the adders drive the ring alone. The last slot's drain is
  // then valid in exactly the cycle in which the earliest IDRAIN reads it.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drain_load <= 1'b0;
    end
    else begin
      drain_load <= pair_valid & pair_last;
    end
  end

  always_ff @(posedge clk) begin
    drain_load_slot <= pair_slot;
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_drain
    logic         drain_clock;
    logic [119:0] drain_register;

    srf_icg u_gate (
      .clk         (clk),
      .enable      (drain_load && (drain_load_slot == INDEX_BITS'(slot))),
      .test_enable (scan_en),
      .gclk        (drain_clock)
    );

    always_ff @(posedge drain_clock) begin
      drain_register <= ring[SLOTS-1];
    end

    assign drain[slot] = drain_register;
  end

  assign drained = drain[drain_slot];

  // j reaction
  // An out pair after slot 0 would load the same value, so it leaves the
  // register closed.
  assign reaction_load = pair_valid & (pair_live | pair_slot_first);

  srf_icg u_reaction_gate (
    .clk         (clk),
    .enable      (reaction_load),
    .test_enable (scan_en),
    .gclk        (reaction_clock)
  );

  always_ff @(posedge reaction_clock) begin
    reaction <= reaction_sum;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reaction_ready <= 1'b0;
    end
    else begin
      reaction_ready <= pair_valid & (pair_slot == INDEX_BITS'(SLOTS - 1)) & ~pair_noreact;
    end
  end

endmodule
