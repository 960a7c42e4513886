// ============================================================================
// srf_wbline.sv    Write-back delay line beside the result path
// ============================================================================

module srf_wbline
  import srf_core_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic                             entry_valid,
  input  writeback_t                       entry,

  output logic [RESULT_DELAY-1:0]          stage_valid,
  output writeback_t [RESULT_DELAY-1:0]    stage
);

  // Stage 0 loads with the beat register, so stage k holds the entry of the
  // beat that left the scheduler k cycles ago. The line stops one stage
  // short of RESULT_DELAY, because each user at the result loads its own
  // copy of the fields that it needs from the last stage.
  always_ff @(posedge clk) begin
    if (!rst_n)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[RESULT_DELAY-2:0], entry_valid};
  end

  always_ff @(posedge clk) begin
    stage <= {stage[RESULT_DELAY-2:0], entry};
  end

endmodule
