// ============================================================================
// srf_reduce_join.sv    Final adder of the two row sums
// ============================================================================

module srf_reduce_join (
  input  logic         clk,
  input  logic [119:0] north,
  input  logic [119:0] south,
  output logic [119:0] sum
);

  // Each component wraps at 40 bits
  for (genvar axis = 0; axis < 3; axis++) begin : gen_axis
    always_ff @(posedge clk) begin
      sum[axis*40 +: 40] <= north[axis*40 +: 40] + south[axis*40 +: 40];
    end
  end

endmodule
