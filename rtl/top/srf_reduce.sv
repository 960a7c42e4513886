// ============================================================================
// srf_reduce.sv    Reaction sum along one tile row
// ============================================================================

module srf_reduce
  import srf_pkg::*;
(
  input  logic                      clk,
  input  logic [COLUMNS-1:0][119:0] res_data,
  output logic [119:0]              sum
);

  logic [COLUMNS-1:0][119:0] stage;

  // Stage c adds tile c's result to the sum of stage c-1 in the cycle in
  // which both arrive, one column later than its western neighbour.
  for (genvar column = 0; column < COLUMNS; column++) begin : gen_stage
    for (genvar axis = 0; axis < 3; axis++) begin : gen_axis
      if (column == 0) begin : gen_head
        always_ff @(posedge clk) begin
          stage[column][axis*40 +: 40] <= res_data[column][axis*40 +: 40];
        end
      end
      else begin : gen_chain
        always_ff @(posedge clk) begin
          stage[column][axis*40 +: 40] <= stage[column-1][axis*40 +: 40] + res_data[column][axis*40 +: 40];
        end
      end
    end
  end

  assign sum = stage[COLUMNS-1];

endmodule
