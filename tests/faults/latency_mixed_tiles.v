// ============================================================================
// latency_mixed_tiles.v    Top whose tile 5 is another master
// ============================================================================

module srf_top (clk);
 input clk;

 srf_tile u_tile0 (.clk(clk));
 srf_tile u_tile1 (.clk(clk));
 srf_tile u_tile2 (.clk(clk));
 srf_tile u_tile3 (.clk(clk));
 srf_tile u_tile4 (.clk(clk));
 srf_tile_short u_tile5 (.clk(clk));
 srf_tile u_tile6 (.clk(clk));
 srf_tile u_tile7 (.clk(clk));
endmodule
