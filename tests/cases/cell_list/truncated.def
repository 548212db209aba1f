VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vertex_selector ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 6 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 20000 1080 ) N ;
    - u_lane_0/trk_q_reg\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 20500 1080 ) N ;
    - u_lane_0/_0101_ NAND2x1_ASAP7_75t_R + PLACED ( 21500 1080 ) N ;
    - u_lane_0/_0102_ AO22x1_AS