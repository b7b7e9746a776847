VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN meq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 44320 24160 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 2160 22140 N DO 740 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_bin_buffer.u_macro fakeram7_256x32 + FIXED ( 2160 2160 ) N ;
    - u_bin_buffer.u_other fakeram7_256x32 + PLACED ( 6000 2160 ) FN ;
    - u_in_q SDFHx1_ASAP7_75t_L + PLACED ( 11000 2160 ) N ;
    - g_lane\[0\].u_lane.sum_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + FIRM ( 20000 2430 ) FS ;
    - g_lane\[0\].u_lane.sum_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 23350 2430 ) FS ;
END COMPONENTS
PINS 4 ;
    - bin_valid + NET bin_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -54 ) ( 12 54 )
      + PLACED ( 20000 24106 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -54 ) ( 12 54 )
      + PLACED ( 30000 54 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -54 ) ( 12 54 )
      + PLACED ( 31000 54 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER M8 ( -12 -54 ) ( 12 54 )
      + PLACED ( 32000 54 ) N ;
END PINS
NETS 4 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_in_q SI ) ;
    - chain_0_1 ( u_in_q QN ) ( g_lane\[0\].u_lane.sum_q\[0\]$_DFF_P_ SI ) ;
    - chain_0_2 ( g_lane\[0\].u_lane.sum_q\[0\]$_DFF_P_ QN ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( g_lane\[0\].u_lane.sum_q\[1\]$_DFF_P_ QN ) ;
END NETS
END DESIGN
