VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 10800 ) ;
COMPONENTS 12 ;
    - u_part0 part + FIXED ( 1080 1080 ) N ;
    - u_part1 part + FIXED ( 1080 5400 ) N ;
    - u_glue.pair_q$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 10800 270 ) N ;
    - _000004_ XOR2xp5_ASAP7_75t_R + PLACED ( 11880 270 ) N ;
    - _000005_ INVx1_ASAP7_75t_R + PLACED ( 12420 270 ) N ;
    - hold6 HB2xp67_ASAP7_75t_R + PLACED ( 12744 270 ) N ;
    - output7 BUFx2_ASAP7_75t_R + PLACED ( 13284 270 ) N ;
    - skew_sram_clock_8 BUFx2_ASAP7_75t_R + PLACED ( 13824 270 ) N ;
    - load_slew9 BUFx2_ASAP7_75t_R + PLACED ( 14364 270 ) N ;
    - TAP_3 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 10260 270 ) N ;
    - FILLER_0_4 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 14904 270 ) N ;
    - FILLER_0_5 DECAPx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 15444 270 ) N ;
END COMPONENTS
END DESIGN
