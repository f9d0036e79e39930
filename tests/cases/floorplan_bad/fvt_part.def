# fvt_part.def : partition layout that misses every floorplan and scan target
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fvt_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 140000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1811 BY 1 STEP 54 0 ;
ROW ROW_507 asap7sc7p5t 1080 137970 FS DO 1811 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - u_bank0_a.u_mem fakeram_256x128 + FIXED ( 1080 1080 ) N ;
    - u_bank0_b.u_mem fakeram_256x128 + FIXED ( 22800 1080 ) N ;
    - u_bank1_a.u_mem fakeram_256x128 + FIXED ( 44520 1080 ) N ;
    - u_bank1_b.u_mem fakeram_256x128 + FIXED ( 66240 1080 ) N ;
    - u_window.busy[0]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L + PLACED ( 10800 100440 ) N ;
    - u_window.busy[1]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L + PLACED ( 12960 100440 ) N ;
    - _00001_ INVx1_ASAP7_75t_L + PLACED ( 15120 100440 ) N ;
    - _00002_ NAND2x1_ASAP7_75t_L + PLACED ( 17280 100440 ) N ;
    - u_window.busy[2]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L + PLACED ( 19440 100440 ) N ;
    - u_window.busy[3]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L + PLACED ( 21600 100440 ) N ;
    - u_window.busy[4]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L + PLACED ( 23760 100440 ) N ;
    - u_window.busy[5]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L + PLACED ( 25920 100440 ) N ;
END COMPONENTS
PINS 12 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 120012 ) N ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 121020 ) N ;
    - rsp_valid + NET rsp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 100000 30012 ) N ;
    - rsp_data[0] + NET rsp_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M7 ( -16 -16 ) ( 16 16 ) + PLACED ( 50016 140000 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 122028 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 123036 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 124044 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 125052 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 126060 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 127068 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 128076 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 129084 ) N ;
END PINS
NETS 12 ;
    - core_clk ( PIN core_clk ) ( u_window.busy[0]$_SDFF_PP0_ CLK ) ( u_window.busy[1]$_SDFF_PP0_ CLK )
      ( u_window.busy[2]$_SDFF_PP0_ CLK ) ( u_window.busy[3]$_SDFF_PP0_ CLK ) ( u_window.busy[4]$_SDFF_PP0_ CLK ) ( u_window.busy[5]$_SDFF_PP0_ CLK ) ;
    - req_valid ( PIN req_valid ) ( u_window.busy[0]$_SDFF_PP0_ D ) ;
    - rsp_valid ( PIN rsp_valid ) ( _00001_ Y ) ;
    - rsp_data[0] ( PIN rsp_data[0] ) ( _00002_ Y ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_window.busy[2]$_SDFF_PP0_ SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_window.busy[2]$_SDFF_PP0_ QN ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_window.busy[3]$_SDFF_PP0_ SI ) ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_window.busy[3]$_SDFF_PP0_ QN ) ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_window.busy[4]$_SDFF_PP0_ SI ) ;
    - scan_out[2] ( PIN scan_out[2] ) ( u_window.busy[4]$_SDFF_PP0_ QN ) ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_window.busy[5]$_SDFF_PP0_ SI ) ;
    - scan_out[3] ( PIN scan_out[3] ) ( u_window.busy[5]$_SDFF_PP0_ QN ) ;
END NETS
END DESIGN
