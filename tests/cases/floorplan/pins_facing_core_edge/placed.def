VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vertex_selector ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 73440 21600 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 1280 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
- u_bundle_a fakeregfile_32x46 + FIXED ( 4860 2160 ) N + HALO 540 540 540 540 ;
- u_bundle_b fakeregfile_32x46 + FIXED ( 44064 2160 ) N + HALO 540 540 540 540 ;
- f0 SDFHx1_ASAP7_75t_R + PLACED ( 8000 7560 ) N ;
- f1 SDFHx1_ASAP7_75t_R + PLACED ( 10000 7560 ) N ;
- f2 SDFHx1_ASAP7_75t_R + PLACED ( 12000 7560 ) N ;
END COMPONENTS
PINS 9 ;
- trk_data[0] + NET trk_data[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -72 ) ( 12 0 )
    + PLACED ( 10000 21600 ) N ;
- trk_data[300] + NET trk_data[300] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -72 ) ( 12 0 )
    + PLACED ( 60000 21600 ) N ;
- seed_data[0] + NET seed_data[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( 0 -12 ) ( 72 12 )
    + PLACED ( 0 10000 ) N ;
- dec_data[0] + NET dec_data[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 72 )
    + PLACED ( 40000 0 ) N ;
- axi_rdata[0] + NET axi_rdata[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -72 -12 ) ( 0 12 )
    + PLACED ( 73440 10000 ) N ;
- clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 72 )
    + PLACED ( 36000 0 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 72 )
    + PLACED ( 36500 0 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -12 0 ) ( 12 72 )
    + PLACED ( 20000 0 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -12 0 ) ( 12 72 )
    + PLACED ( 20500 0 ) N ;
END PINS
NETS 11 ;
- trk_data[0] ( PIN trk_data[0] ) + USE SIGNAL ;
- trk_data[300] ( PIN trk_data[300] ) + USE SIGNAL ;
- seed_data[0] ( PIN seed_data[0] ) + USE SIGNAL ;
- dec_data[0] ( PIN dec_data[0] ) + USE SIGNAL ;
- axi_rdata[0] ( PIN axi_rdata[0] ) + USE SIGNAL ;
- clk_core ( PIN clk_core ) ( f0 CLK ) ( f1 CLK ) ( f2 CLK ) + USE SIGNAL ;
- scan_en ( PIN scan_en ) ( f0 SE ) ( f1 SE ) ( f2 SE ) + USE SIGNAL ;
- scan_in[0] ( PIN scan_in[0] ) ( f0 SI ) + USE SIGNAL ;
- scan_out[0] ( PIN scan_out[0] ) ( f2 QN ) + USE SIGNAL ;
- n_q0 ( f0 QN ) ( f1 SI ) + USE SIGNAL ;
- n_q1 ( f1 QN ) ( f2 SI ) + USE SIGNAL ;
END NETS
END DESIGN
