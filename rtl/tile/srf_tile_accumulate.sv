// ============================================================================
// srf_tile_accumulate.sv    i sum ring, drain registers and j reaction
// ============================================================================

module srf_tile_accumulate
  import srf_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,

  input  logic                 pair_valid,
  input  logic [SLOT_BITS-1:0] pair_slot,
  input  logic                 pair_first,
  input  logic                 pair_last,
  input  logic                 pair_noreact,
  input  logic [38:0]          value_x,
  input  logic [38:0]          value_y,
  input  logic [38:0]          value_z,
  input  logic                 flip_x,
  input  logic                 flip_y,
  input  logic                 flip_z,

  input  logic [$clog2(SLOTS)-1:0] drain_slot,

  output logic                 reaction_ready,
  output logic [119:0]         reaction,
  output logic [119:0]         drained
);

  logic         ring_clock;
  logic         reaction_clock;
  logic         slot_first;

  logic [38:0]  value [3];
  logic         flip [3];
  logic [119:0] ring [SLOTS];
  logic [119:0] drain [SLOTS];
  logic [119:0] force_sum;
  logic [119:0] reaction_sum;

  assign value[0] = value_x;
  assign value[1] = value_y;
  assign value[2] = value_z;
  assign flip[0] = flip_x;
  assign flip[1] = flip_y;
  assign flip[2] = flip_z;

  assign slot_first = (pair_slot == '0);

  // Component adders
  // A flipped contribution is -value, taken as ~value plus a carry in.
  // The reaction adds the opposite of the force on i.
  for (genvar axis = 0; axis < 3; axis++) begin : gen_axis
    logic [39:0] force_base;
    logic [39:0] force_addend;
    logic [39:0] reaction_base;
    logic [39:0] reaction_addend;

    assign force_base = pair_first ? 40'd0 : ring[0][40*axis +: 40];
    assign force_addend = flip[axis] ? ~{1'b0, value[axis]} : {1'b0, value[axis]};
    assign force_sum[40*axis +: 40] = force_base + force_addend + {39'd0, flip[axis]};

    assign reaction_base = slot_first ? 40'd0 : reaction[40*axis +: 40];
    assign reaction_addend = flip[axis] ? {1'b0, value[axis]} : ~{1'b0, value[axis]};
    assign reaction_sum[40*axis +: 40] = reaction_base + reaction_addend + {39'd0, ~flip[axis]};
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
  for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_drain
    logic         drain_clock;
    logic [119:0] drain_register;

    srf_icg u_gate (
      .clk         (clk),
      .enable      (pair_valid && pair_last && (pair_slot == SLOT_BITS'(slot))),
      .test_enable (scan_en),
      .gclk        (drain_clock)
    );

    always_ff @(posedge drain_clock) begin
      drain_register <= force_sum;
    end

    assign drain[slot] = drain_register;
  end

  assign drained = drain[drain_slot];

  // j reaction
  srf_icg u_reaction_gate (
    .clk         (clk),
    .enable      (pair_valid),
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
      reaction_ready <= pair_valid & (pair_slot == SLOT_BITS'(SLOTS - 1)) & ~pair_noreact;
    end
  end

endmodule
