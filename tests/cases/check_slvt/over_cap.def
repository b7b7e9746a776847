VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN meq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 5000 ) ;
COMPONENTS 12 ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 0 ) N ;
    - u_buffer INVx1_ASAP7_75t_L + PLACED ( 1000 0 ) N ;
    - u_and NAND2x1_ASAP7_75t_L + PLACED ( 1500 0 ) N ;
    - u_or OR2x2_ASAP7_75t_L + PLACED ( 2000 0 ) N ;
    - u_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 2500 0 ) N ;
    - u_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 3500 0 ) N ;
    - u_xor XOR2x1_ASAP7_75t_L + PLACED ( 4500 0 ) N ;
    - u_gate ICGx1_ASAP7_75t_L + PLACED ( 5000 0 ) N ;
    - u_fast0 NAND2x1_ASAP7_75t_SL + PLACED ( 6000 0 ) N ;
    - u_fast1 INVx2_ASAP7_75t_SL + PLACED ( 6500 0 ) N ;
    - u_fast2 FAx1_ASAP7_75t_SL + PLACED ( 7000 0 ) N ;
    - u_macro fakeram7_256x32 + FIXED ( 8000 0 ) FN ;
END COMPONENTS
END DESIGN
