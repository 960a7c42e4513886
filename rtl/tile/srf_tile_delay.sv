// ============================================================================
// srf_tile_delay.sv    Gated delay line for pair side data
// ============================================================================

module srf_tile_delay #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic [DEPTH-1:0] enable,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stage [DEPTH];

  // Every stage stores the complement of its input. The kit's flip-flops have
  // only an inverting output, so a line of plain copies would need an
  // inverter between every two stages.
  for (genvar index = 0; index < DEPTH; index++) begin : gen_stage
    logic             stage_clock;
    logic [WIDTH-1:0] stage_input;
    logic [WIDTH-1:0] stage_register;

    if (index == 0) begin : gen_first
      assign stage_input = data_in;
    end
    else begin : gen_next
      assign stage_input = stage[index-1];
    end

    srf_icg u_gate (
      .clk         (clk),
      .enable      (enable[index]),
      .test_enable (scan_en),
      .gclk        (stage_clock)
    );

    always_ff @(posedge stage_clock) begin
      stage_register <= ~stage_input;
    end

    assign stage[index] = stage_register;
  end

  if (DEPTH % 2 == 1) begin : gen_odd
    assign data_out = ~stage[DEPTH-1];
  end
  else begin : gen_even
    assign data_out = stage[DEPTH-1];
  end

endmodule
