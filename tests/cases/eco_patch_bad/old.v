// ============================================================================
// old.v : one register whose clock gate enable the patch changes
// ============================================================================

module fvt_top(clk, se, a, en1, en2, q);
  input clk;
  input se;
  input a;
  input en1;
  input en2;
  output q;
  wire g;
  ICGx1_ASAP7_75t_L \clockgate$_1  (.CLK(clk), .ENA(en1), .SE(se), .GCLK(g));
  DFFHQNx1_ASAP7_75t_L \r$_DFFE_PP_  (.CLK(g), .D(a), .QN(q));
endmodule
