// ============================================================================
// srf_trunk.sv    Systolic broadcast along one tile row
// ============================================================================

module srf_trunk
  import srf_pkg::*;
#(
  parameter int ROW = 0
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // Beat from the scheduler
  input  logic [2:0]                        beat_kind,
  input  logic [2:0]                        beat_tile,
  input  logic [SLOT_BITS-1:0]              beat_slot,
  input  logic                              beat_first,
  input  logic                              beat_last,
  input  logic                              beat_noreact,
  input  logic [127:0]                      beat_data,

  // One stage per column
  output logic [COLUMNS-1:0][2:0]           bc_kind,
  output logic [COLUMNS-1:0]                bc_sel,
  output logic [COLUMNS-1:0][SLOT_BITS-1:0] bc_slot,
  output logic [COLUMNS-1:0]                bc_first,
  output logic [COLUMNS-1:0]                bc_last,
  output logic [COLUMNS-1:0]                bc_noreact,
  output logic [COLUMNS-1:0][127:0]         bc_data
);

  logic [COLUMNS-2:0][2:0]   stage_tile;
  logic [COLUMNS-1:0][127:0] stage_data;

  for (genvar column = 0; column < COLUMNS; column++) begin : gen_stage
    logic [2:0]           in_kind;
    logic [2:0]           in_tile;
    logic [SLOT_BITS-1:0] in_slot;
    logic                 in_first;
    logic                 in_last;
    logic                 in_noreact;
    logic [127:0]         in_data;
    logic                 data_clock;
    logic [127:0]         data;

    if (column == 0) begin : gen_head
      assign in_kind    = beat_kind;
      assign in_tile    = beat_tile;
      assign in_slot    = beat_slot;
      assign in_first   = beat_first;
      assign in_last    = beat_last;
      assign in_noreact = beat_noreact;
      assign in_data    = beat_data;
    end
    else begin : gen_chain
      assign in_kind    = bc_kind[column-1];
      assign in_tile    = stage_tile[column-1];
      assign in_slot    = bc_slot[column-1];
      assign in_first   = bc_first[column-1];
      assign in_last    = bc_last[column-1];
      assign in_noreact = bc_noreact[column-1];
      assign in_data    = stage_data[column-1];
    end

    // Control
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bc_kind[column]    <= BC_IDLE;
        bc_sel[column]     <= 1'b0;
        bc_slot[column]    <= '0;
        bc_first[column]   <= 1'b0;
        bc_last[column]    <= 1'b0;
        bc_noreact[column] <= 1'b0;
      end
      else begin
        bc_kind[column]    <= in_kind;
        bc_sel[column]     <= (in_tile == 3'(ROW * COLUMNS + column));
        bc_slot[column]    <= in_slot;
        bc_first[column]   <= in_first;
        bc_last[column]    <= in_last;
        bc_noreact[column] <= in_noreact;
      end
    end

    // Tile number for the stages further east
    if (column < COLUMNS - 1) begin : gen_tile
      always_ff @(posedge clk) begin
        if (!rst_n)
          stage_tile[column] <= 3'd0;
        else
          stage_tile[column] <= in_tile;
      end
    end

    // Data, loaded only with a beat
    srf_icg u_gate (
      .clk         (clk),
      .enable      (in_kind != BC_IDLE),
      .test_enable (scan_en),
      .gclk        (data_clock)
    );

    always_ff @(posedge data_clock) begin
      data <= in_data;
    end

    assign stage_data[column] = data;
  end

  assign bc_data = stage_data;

endmodule
