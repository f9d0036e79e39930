// fvt_part.v : partition netlist over the SLVT limit with few gated flops
module fvt_part (core_clk,
    request,
    verdict);
 input core_clk;
 input request;
 output verdict;

 wire clock_buffered;
 wire clock_gated;
 wire tie_low;
 wire held_0;
 wire held_1;
 wire held_2;
 wire next_0;
 wire next_1;

 BUFx2_ASAP7_75t_L clock_root (.A(core_clk),
    .Y(clock_buffered));
 TIELOx1_ASAP7_75t_L tie (.L(tie_low));
 ICGx1_ASAP7_75t_L \u_gate.u_icg  (.CLK(clock_buffered),
    .ENA(request),
    .SE(tie_low),
    .GCLK(clock_gated));
 SDFHx1_ASAP7_75t_L \state[0]$_DFF_P_  (.CLK(clock_buffered),
    .D(next_0),
    .SE(tie_low),
    .SI(tie_low),
    .QN(held_0));
 SDFHx1_ASAP7_75t_L \state[1]$_DFF_P_  (.CLK(clock_buffered),
    .D(next_1),
    .SE(tie_low),
    .SI(held_0),
    .QN(held_1));
 SDFHx1_ASAP7_75t_L \state[2]$_DFFE_PP_  (.CLK(clock_gated),
    .D(held_1),
    .SE(tie_low),
    .SI(held_1),
    .QN(held_2));
 NAND2xp5_ASAP7_75t_SL _1_ (.A(request),
    .B(held_2),
    .Y(next_0));
 INVx1_ASAP7_75t_SL _2_ (.A(held_0),
    .Y(next_1));
 INVx1_ASAP7_75t_SL _3_ (.A(held_2),
    .Y(verdict));
 FILLER_ASAP7_75t_SL FILLER_0_0 ();
 FILLER_ASAP7_75t_SL FILLER_0_1 ();
 FILLER_ASAP7_75t_SL FILLER_1_0 ();
 TAPCELL_ASAP7_75t_L TAP_0 ();
 TAPCELL_ASAP7_75t_L TAP_1 ();
endmodule
