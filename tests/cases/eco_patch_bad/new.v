// ============================================================================
// new.v : one register whose clock gate enable the patch changes
// ============================================================================

module fvt_top(clk, se, a, en1, en2, q);
  input clk;
  input se;
  input a;
  input en1;
  input en2;
  output q;
  wire g; wire e;
  AND2x2_ASAP7_75t_L _1_ (.A(en1), .B(en2), .Y(e));
  ICGx1_ASAP7_75t_L \clockgate$_1  (.CLK(clk), .ENA(e), .SE(se), .GCLK(g));
  DFFHQNx1_ASAP7_75t_L \r$_DFFE_PP_  (.CLK(g), .D(a), .QN(q));
endmodule
