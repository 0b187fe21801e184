VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2160 ) ;
COMPONENTS 10 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) N ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - u_buf BUFx2_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
    - u_nand NAND2xp5_ASAP7_75t_L + PLACED ( 3240 0 ) N ;
    - u_xor_0 XOR2xp5_ASAP7_75t_SL + PLACED ( 4320 0 ) N ;
    - u_xor_1 XOR2xp5_ASAP7_75t_SL + PLACED ( 5400 0 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_SL
      + PLACED ( 0 270 ) N ;
    - u_mux AO22x1_ASAP7_75t_SL + PLACED ( 3240 270 ) N ;
    - DECAP_0 DECAPx2_ASAP7_75t_SL + SOURCE DIST + PLACED ( 6480 270 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 7560 270 ) N ;
END COMPONENTS
END DESIGN
