# fvt_part.def : partition floorplan that misses every floorplan target
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fvt_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 140000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1811 BY 1 STEP 54 0 ;
ROW ROW_507 asap7sc7p5t 1080 137970 FS DO 1811 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_bank0_a.u_mem fakeram_256x128 + FIXED ( 1080 1080 ) N ;
    - u_bank0_b.u_mem fakeram_256x128 + FIXED ( 22800 1080 ) N ;
    - u_bank1_a.u_mem fakeram_256x128 + FIXED ( 44520 1080 ) N ;
    - u_bank1_b.u_mem fakeram_256x128 + FIXED ( 66240 1080 ) N ;
    - u_window.busy[0]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L + PLACED ( 10800 100440 ) N ;
    - u_window.busy[1]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L + PLACED ( 12960 100440 ) N ;
    - _00001_ INVx1_ASAP7_75t_L + PLACED ( 15120 100440 ) N ;
    - _00002_ NAND2x1_ASAP7_75t_L + PLACED ( 17280 100440 ) N ;
END COMPONENTS
PINS 4 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 120012 ) N ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 121020 ) N ;
    - rsp_valid + NET rsp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 100000 30012 ) N ;
    - rsp_data[0] + NET rsp_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M7 ( -16 -16 ) ( 16 16 ) + PLACED ( 50016 140000 ) S ;
END PINS
NETS 4 ;
    - core_clk ( PIN core_clk ) ( u_window.busy[0]$_SDFF_PP0_ CLK ) ( u_window.busy[1]$_SDFF_PP0_ CLK ) ;
    - req_valid ( PIN req_valid ) ( u_window.busy[0]$_SDFF_PP0_ D ) ;
    - rsp_valid ( PIN rsp_valid ) ( _00001_ Y ) ;
    - rsp_data[0] ( PIN rsp_data[0] ) ( _00002_ Y ) ;
END NETS
END DESIGN
