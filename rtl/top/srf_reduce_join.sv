// ============================================================================
// srf_reduce_join.sv    Final adder of the two row sums
// ============================================================================

module srf_reduce_join (
  input  logic         clk,
  input  logic [119:0] north,
  input  logic [119:0] south,
  output logic [119:0] sum
);

  // The row sums arrive from the ends of both strips, so the add is spread
  // over two stages: the low halves with their carries first, then the high
  // halves. Each component wraps at 40 bits.
  for (genvar axis = 0; axis < 3; axis++) begin : gen_axis
    logic [20:0] low_sum;
    logic [19:0] north_high;
    logic [19:0] south_high;

    // Low halves
    always_ff @(posedge clk) begin
      low_sum    <= {1'b0, north[axis*40 +: 20]} + {1'b0, south[axis*40 +: 20]};
      north_high <= north[axis*40 + 20 +: 20];
      south_high <= south[axis*40 + 20 +: 20];
    end

    // High halves with the low carry
    always_ff @(posedge clk) begin
      sum[axis*40 + 20 +: 20] <= north_high + south_high + 20'(low_sum[20]);
      sum[axis*40 +: 20]      <= low_sum[19:0];
    end
  end

endmodule
