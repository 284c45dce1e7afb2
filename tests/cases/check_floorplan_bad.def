# Slice layout that breaks every floorplan and scan target, for the floorplan check
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN avc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 150000 100000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 2777 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 99730 FS DO 2777 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_tag_ram.u_macro fakeram_256x128 + FIXED ( 1000 8000 ) FN ;
    - u_data_ram1.u_macro fakeram_256x128 + FIXED ( 24000 8000 ) N ;
    - u_data_ram0.u_macro fakeram_256x128 + FIXED ( 47000 8000 ) FN ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - u_queue.count\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 100000 0 ) N ;
    - u_queue.count\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 101350 0 ) N ;
    - u_sync.stage1\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 102700 0 ) N ;
    - _100_ INVx1_ASAP7_75t_R + PLACED ( 30000 99730 ) FS ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 149958 50000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 75000 99958 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 149958 40000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 149958 30000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M7 ( -500 -144 ) ( 500 144 )
        + FIXED ( 75000 5000 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 64720 8000 ) ( 69720 92000 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M7 288 + SHAPE STRIPE ( 0 5000 ) ( 150000 5000 ) ;
END SPECIALNETS
NETS 6 ;
    - clk ( PIN clk ) ( u_queue.count\[0\]$_DFF_P_ CLK ) ( u_queue.count\[1\]$_DFF_P_ CLK ) ( u_sync.stage1\[0\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_queue.count\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - chain_1 ( u_queue.count\[0\]$_DFF_P_ QN ) ( u_sync.stage1\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_sync.stage1\[0\]$_DFF_P_ QN ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_queue.count\[0\]$_DFF_P_ SE ) ( u_sync.stage1\[0\]$_DFF_P_ SE ) + USE SIGNAL ;
    - inverted_enable ( _100_ Y ) ( u_queue.count\[1\]$_DFF_P_ SE ) + USE SIGNAL ;
END NETS
END DESIGN
