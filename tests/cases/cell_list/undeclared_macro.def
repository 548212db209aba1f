VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vertex_selector ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 4 ;
    - u_track_buffer/bank_0_low fakeram7_256x32 + FIXED ( 2000 2160 ) N ;
    - u_seed_link/store fakeram7_64x21 + FIXED ( 12000 2160 ) N ;
    - u_lane_0/_0101_ NAND2x1_ASAP7_75t_R + PLACED ( 21500 1080 ) N ;
    - u_lane_0/_0102_ AO22x1_ASAP7_75t_L + PLACED ( 22500 1080 ) N ;
END COMPONENTS
END DESIGN
