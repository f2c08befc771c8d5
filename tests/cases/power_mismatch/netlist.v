// ==============================================================
// netlist.v
// Two-cell netlist for the power report's bad input
// ==============================================================

module anchovy_wlb (clk_core, a, b);
 input clk_core;
 input a;
 input b;
 wire n1;
 wire n2;

 NAND2xp5_ASAP7_75t_R _1000_ (.A(a), .B(b), .Y(n1));
 SDFHx1_ASAP7_75t_R \u_capture.beat_valid$_DFF_P_  (.CLK(clk_core), .D(n1), .QN(n2), .SE(b), .SI(a));
endmodule
