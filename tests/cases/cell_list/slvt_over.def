VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vertex_selector ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 10 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 20000 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + PLACED ( 20000 2160 ) FS ;
    - u_fit_engine_0/s2_q_reg\[3\] DFFHQNx1_ASAP7_75t_R + PLACED ( 20500 1080 ) N ;
    - u_fit_engine_0/_0201_ FAx1_ASAP7_75t_SL + PLACED ( 21500 1080 ) N ;
    - u_fit_engine_0/_0202_ XOR2x1_ASAP7_75t_SL + PLACED ( 22500 1080 ) N ;
    - u_fit_engine_0/_0203_ NAND2x1_ASAP7_75t_L + PLACED ( 23500 1080 ) N ;
    - u_fit_engine_0/_0204_ NOR2x1_ASAP7_75t_R + PLACED ( 24500 1080 ) N ;
    - u_fit_engine_0/_0205_ INVx1_ASAP7_75t_L + PLACED ( 25500 1080 ) N ;
    - DECAP_0 DECAPx2_ASAP7_75t_R + PLACED ( 26000 1080 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 27000 1080 ) N ;
END COMPONENTS
END DESIGN
