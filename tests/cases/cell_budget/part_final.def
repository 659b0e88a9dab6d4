VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 2160 ) ;
COMPONENTS 13 ;
    - u_core.state_q$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 540 270 ) N ;
    - _000003_ AND2x2_ASAP7_75t_R + PLACED ( 1620 270 ) N ;
    - hold1 HB1xp67_ASAP7_75t_R + PLACED ( 2160 270 ) N ;
    - clkbuf_0_clk BUFx2_ASAP7_75t_R + PLACED ( 540 540 ) FS ;
    - input1 BUFx2_ASAP7_75t_R + PLACED ( 1080 540 ) FS ;
    - rebuffer2 INVx1_ASAP7_75t_R + PLACED ( 1620 540 ) FS ;
    - rebuffer3 INVx1_ASAP7_75t_R + PLACED ( 1944 540 ) FS ;
    - u_core.state_q$_DFF_P__4 TIELOx1_ASAP7_75t_L + PLACED ( 2268 540 ) FS ;
    - TAP_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 0 270 ) N ;
    - PHY_EDGE_ROW_1_Left_2 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 0 540 ) FS ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 2700 270 ) N ;
    - FILLER_1_1 DECAPx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 2700 540 ) FS ;
    - FILLER_1_2 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 2916 540 ) FS ;
END COMPONENTS
END DESIGN
