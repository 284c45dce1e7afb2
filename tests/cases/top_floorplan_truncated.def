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
