// ============================================================================
// scan_block.v : two scan chains of two flops each
// ============================================================================

module scan_block (clk, scan_en, scan_in, scan_out, d, q);
  input clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input [2:0] d;
  output q;
  wire n0, n1, n2, n3, n4, clk_leaf;

  BUFx4_ASAP7_75t_L clock_buffer (.A(clk), .Y(clk_leaf));

  SDFHx1_ASAP7_75t_L f0 (.CLK(clk_leaf), .D(d[0]), .SE(scan_en), .SI(scan_in[0]), .QN(n0));
  BUFx2_ASAP7_75t_R scan_buffer (.A(n0), .Y(n1));
  SDFHx1_ASAP7_75t_L f1 (.CLK(clk_leaf), .D(d[1]), .SE(scan_en), .SI(n1), .QN(n2));
  BUFx2_ASAP7_75t_R out0_buffer (.A(n2), .Y(scan_out[0]));

  SDFHx1_ASAP7_75t_L f2 (.CLK(clk_leaf), .D(d[2]), .SE(scan_en), .SI(scan_in[1]), .QN(n3));
  SDFHx1_ASAP7_75t_L f3 (.CLK(clk_leaf), .D(n2), .SE(scan_en), .SI(n3), .QN(n4));
  BUFx2_ASAP7_75t_R out1_buffer (.A(n4), .Y(scan_out[1]));
  INVx1_ASAP7_75t_R q_inverter (.A(n4), .Y(q));
endmodule
