VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN avc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 304128 514620 ) ;
COMPONENTS 12 ;
    - u_slice0 avc_slice + FIRM ( 0 4032 ) N ;
    - u_slice1 avc_slice + FIRM ( 187164 4032 ) FN ;
    - u_slice2 avc_slice + FIRM ( 0 133056 ) N ;
    - u_slice3 avc_slice + FIRM ( 187164 133056 ) N ;
    - u_slice4 avc_slice + FIRM ( 0 262080 ) N ;
    - u_slice5 avc_slice + FIRM ( 187164 262080 ) FN ;
    - u_slice6 avc_slice + FIRM ( 0 393264 ) N ;
    - u_slice7 avc_slice + FIRM ( 187164 393264 ) FN ;
    - south_q\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 150000 205000 ) N ;
    - north_q\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 150000 378000 ) N ;
    - out_inv INVx1_ASAP7_75t_R + PLACED ( 150000 380000 ) N ;
    - req_inv INVx1_ASAP7_75t_R + PLACED ( 150000 256000 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -34 ) ( 12 34 )
        + PLACED ( 130000 514586 ) S ;
    - req0_valid + NET req0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -21 -12 ) ( 21 12 )
        + PLACED ( 21 256476 ) E ;
    - fetch_req_valid + NET fetch_req_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -21 -12 ) ( 21 12 )
        + PLACED ( 21 100000 ) E ;
    - pass_in[0] + NET pass_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 34 )
        + PLACED ( 140000 34 ) N ;
    - pass_out[0] + NET pass_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M9 ( -20 -40 ) ( 20 40 )
        + PLACED ( 140000 514580 ) S ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M7 ( -272 -8000 ) ( 272 8000 )
        + FIXED ( 12000 16230 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 119016 0 ) ( 185112 0 )
      NEW M7 544 + SHAPE STRIPE ( 2700 0 ) ( 2700 514620 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 119016 270 ) ( 185112 270 )
      NEW M8 1600 + SHAPE STRIPE ( 0 6000 ) ( 304128 6000 )
      NEW M9 16000 + SHAPE STRIPE ( 52064 8230 ) ( 52064 24230 ) ;
END SPECIALNETS
NETS 6 ;
    - clk ( PIN clk ) ( south_q\[0\] CLK ) ( north_q\[0\] CLK ) + USE CLOCK ;
    - pass_in[0] ( PIN pass_in[0] ) ( south_q\[0\] D ) + USE SIGNAL ;
    - south_net ( south_q\[0\] QN ) ( north_q\[0\] D ) + USE SIGNAL ;
    - north_net ( north_q\[0\] QN ) ( out_inv A ) + USE SIGNAL ;
    - pass_out[0] ( PIN pass_out[0] ) ( out_inv Y ) + USE SIGNAL ;
    - req0_valid ( PIN req0_valid ) ( req_inv A ) + USE SIGNAL ;
END NETS
REGIONS 2 ;
    - pass_south ( 119016 200000 ) ( 185112 210000 ) + TYPE FENCE ;
    - pass_north ( 119016 370710 ) ( 185112 378000 ) + TYPE FENCE ;
END REGIONS
GROUPS 2 ;
    - pass_south south_q\[0\] + REGION pass_south ;
    - pass_north north_q\[0\] + REGION pass_north ;
END GROUPS
END DESIGN
