// ============================================================================
// scan_enable_tied.v    Four-flop chain whose third flop ignores scan_en
// ============================================================================

module scan_enable_tied (clk, scan_en, scan_in, scan_out, data_in);
 input clk;
 input scan_en;
 input scan_in;
 output scan_out;
 input data_in;

 wire q0;
 wire q1;
 wire q2;
 wire q3;
 wire low;

 SDFHx1_ASAP7_75t_R flop0 (.CLK(clk), .D(data_in), .SE(scan_en), .SI(scan_in), .QN(q0));
 SDFHx1_ASAP7_75t_R flop1 (.CLK(clk), .D(data_in), .SE(scan_en), .SI(q0), .QN(q1));
 TIELOx1_ASAP7_75t_R tie (.L(low));
 SDFHx1_ASAP7_75t_L flop2 (.CLK(clk), .D(data_in), .SE(low), .SI(q1), .QN(q2));
 SDFHx1_ASAP7_75t_R flop3 (.CLK(clk), .D(data_in), .SE(scan_en), .SI(q2), .QN(q3));
 BUFx2_ASAP7_75t_R scan_out_buffer (.A(q3), .Y(scan_out));
endmodule
