VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vertex_selector ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 10 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 20000 1080 ) N ;
    - u_lane_0/trk_q_reg\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 20500 1080 ) N ;
    - spare_7_and_or AO22x1_ASAP7_75t_R + FIXED ( 27630 7560 ) N ;
    - spare_7_buffer BUFx2_ASAP7_75t_R + FIXED ( 26712 7560 ) N ;
    - spare_7_flop DFFHQNx1_ASAP7_75t_R + FIXED ( 24822 7560 ) N ;
    - spare_7_inverter INVx1_ASAP7_75t_R + FIXED ( 26550 7560 ) N ;
    - spare_7_nand NAND2xp5_ASAP7_75t_R + FIXED ( 25902 7560 ) N ;
    - spare_7_nor NOR2x1_ASAP7_75t_R + FIXED ( 26226 7560 ) N ;
    - spare_7_tie TIELOx1_ASAP7_75t_R + FIXED ( 24660 7560 ) N ;
    - spare_7_xor XOR2x1_ASAP7_75t_R + FIXED ( 26982 7560 ) N ;
END COMPONENTS
END DESIGN
