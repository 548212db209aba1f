VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vertex_selector ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 7 ;
    - u_track_buffer/bank_0_low fakeram7_256x32 + FIXED ( 2000 2160 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 20000 1080 ) N ;
    - u_lane_0/trk_q_reg\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 20500 1080 ) N ;
    - u_lane_0/_0101_ NAND2x1_ASAP7_75t_R + PLACED ( 21500 1080 ) N ;
    - u_lane_0/_0102_ AO22x1_ASAP7_75t_L
      + SOURCE TIMING + PLACED ( 22000 1080 ) N ;
    - u_lane_0/_0103_ BUFx4f_ASAP7_75t_SL + PLACED ( 23000 1080 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_SL + PLACED ( 24000 1080 ) N ;
END COMPONENTS
END DESIGN
