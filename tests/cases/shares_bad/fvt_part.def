# fvt_part.def : partition floorplan far above its utilization target
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fvt_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5940 2700 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 70 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 70 BY 1 STEP 54 0 ;
COMPONENTS 16 ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1080 ) N ;
    - clock_root BUFx2_ASAP7_75t_L + PLACED ( 1188 1080 ) N ;
    - tie TIELOx1_ASAP7_75t_L + PLACED ( 1458 1080 ) N ;
    - u_gate.u_icg ICGx1_ASAP7_75t_L + PLACED ( 1620 1080 ) N ;
    - state[0]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2592 1080 ) N ;
    - _1_ NAND2xp5_ASAP7_75t_SL + PLACED ( 3942 1080 ) N ;
    - _2_ INVx1_ASAP7_75t_SL + PLACED ( 4158 1080 ) N ;
    - _3_ INVx1_ASAP7_75t_SL + PLACED ( 4320 1080 ) N ;
    - FILLER_0_0 FILLER_ASAP7_75t_SL + PLACED ( 4482 1080 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_SL + PLACED ( 4590 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1350 ) FS ;
    - state[1]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 1188 1350 ) FS ;
    - state[2]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 2538 1350 ) FS ;
    - FILLER_1_0 FILLER_ASAP7_75t_SL + PLACED ( 3888 1350 ) FS ;
END COMPONENTS
END DESIGN
