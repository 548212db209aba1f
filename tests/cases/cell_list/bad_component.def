VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vertex_selector ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 3 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 20000 1080 ) N ;
    - u_lane_0/_0101_ + PLACED ( 21500 1080 ) N ;
    - u_lane_0/_0102_ AO22x1_ASAP7_75t_L + PLACED ( 22500 1080 ) N ;
END COMPONENTS
END DESIGN
