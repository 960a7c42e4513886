// ============================================================================
// srf_tile_slots.sv    i slots, held j particle and pair difference
// ============================================================================

module srf_tile_slots
  import srf_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,

  input  logic                 load,
  input  logic [SLOT_BITS-1:0] load_slot,
  input  logic                 pass,
  input  logic                 group_first,
  input  logic                 group_last,
  input  logic                 no_reaction,
  input  logic [95:0]          position,

  output logic                 select_valid,
  output logic [SLOT_BITS-1:0] select_slot,
  output logic                 select_first,
  output logic                 select_last,
  output logic                 select_noreact,

  output logic [31:0]          difference_x,
  output logic [31:0]          difference_y,
  output logic [31:0]          difference_z,
  output logic                 difference_occupied
);

  localparam int INDEX_BITS = $clog2(SLOTS);

  logic                 start_group;
  logic                 last_slot;

  logic [95:0]          shadow_position [SLOTS];
  logic [SLOTS-1:0]     shadow_occupied;
  logic [95:0]          active_position [SLOTS];
  logic [SLOTS-1:0]     active_occupied;

  logic                 active_clock;
  logic                 held_clock;
  logic                 difference_clock;

  logic [95:0]          held_position;
  logic                 held_first;
  logic                 held_last;
  logic                 held_noreact;

  logic [95:0]          selected_position;
  logic                 selected_occupied;

  assign start_group = pass & group_first;
  assign last_slot = (select_slot == SLOT_BITS'(SLOTS - 1));

  // Shadow slots
  for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_shadow
    logic        shadow_clock;
    logic [95:0] position_register;

    srf_icg u_gate (
      .clk         (clk),
      .enable      (load && (load_slot == SLOT_BITS'(slot))),
      .test_enable (scan_en),
      .gclk        (shadow_clock)
    );

    always_ff @(posedge shadow_clock) begin
      position_register <= position;
    end

    assign shadow_position[slot] = position_register;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      shadow_occupied <= '0;
    end
    else if (start_group) begin
      shadow_occupied <= '0;
    end
    else if (load && (load_slot < SLOT_BITS'(SLOTS))) begin
      shadow_occupied[load_slot[INDEX_BITS-1:0]] <= 1'b1;
    end
  end

  // Active slots
  srf_icg u_active_gate (
    .clk         (clk),
    .enable      (start_group),
    .test_enable (scan_en),
    .gclk        (active_clock)
  );

  always_ff @(posedge active_clock) begin
    active_position <= shadow_position;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active_occupied <= '0;
    end
    else if (start_group) begin
      active_occupied <= shadow_occupied;
    end
  end

  // Held j particle
  srf_icg u_held_gate (
    .clk         (clk),
    .enable      (pass),
    .test_enable (scan_en),
    .gclk        (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_position <= position;
    held_first <= group_first;
    held_last <= group_last;
    held_noreact <= no_reaction;
  end

  // Slot sequence
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      select_valid <= 1'b0;
      select_slot <= '0;
    end
    else if (pass) begin
      select_valid <= 1'b1;
      select_slot <= '0;
    end
    else if (select_valid && last_slot) begin
      select_valid <= 1'b0;
      select_slot <= '0;
    end
    else if (select_valid) begin
      select_slot <= select_slot + 1'b1;
    end
  end

  assign select_first = held_first;
  assign select_last = held_last;
  assign select_noreact = held_noreact;

  // Slot select
  assign selected_position = active_position[select_slot[INDEX_BITS-1:0]];
  assign selected_occupied = active_occupied[select_slot[INDEX_BITS-1:0]];

  // Minimum-image difference
  srf_icg u_difference_gate (
    .clk         (clk),
    .enable      (select_valid),
    .test_enable (scan_en),
    .gclk        (difference_clock)
  );

  always_ff @(posedge difference_clock) begin
    difference_x <= held_position[31:0] - selected_position[31:0];
    difference_y <= held_position[63:32] - selected_position[63:32];
    difference_z <= held_position[95:64] - selected_position[95:64];
    difference_occupied <= selected_occupied;
  end

endmodule
