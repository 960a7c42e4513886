// ============================================================================
// vt_mix_slvt.v    Four logic cells, half of them SLVT
// ============================================================================

module vt_mix_slvt (a, b, y);
 input a;
 input b;
 output y;

 wire n1;
 wire n2;
 wire n3;

 NAND2xp5_ASAP7_75t_SL gate1 (.A(a), .B(b), .Y(n1));
 INVx1_ASAP7_75t_SL gate2 (.A(n1), .Y(n2));
 BUFx2_ASAP7_75t_L gate3 (.A(n2), .Y(n3));
 BUFx2_ASAP7_75t_R gate4 (.A(n3), .Y(y));
 TAPCELL_ASAP7_75t_R tap1 ();
endmodule
