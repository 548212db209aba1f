VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vertex_selector ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 9 ;
- core_in SDFHx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
- core_out SDFHx1_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
- axi_in SDFHx1_ASAP7_75t_R + PLACED ( 10800 1080 ) N ;
- axi_out SDFHx1_ASAP7_75t_R + PLACED ( 15120 1080 ) N ;
- seed_in SDFHx1_ASAP7_75t_R + PLACED ( 2160 5400 ) N ;
- seed_out SDFHx1_ASAP7_75t_R + PLACED ( 6480 5400 ) N ;
- core_buffer BUFx4_ASAP7_75t_R + PLACED ( 4320 3240 ) N ;
- axi_buffer BUFx4_ASAP7_75t_R + PLACED ( 12960 3240 ) N ;
- seed_buffer BUFx4_ASAP7_75t_R + PLACED ( 4320 7560 ) N ;
END COMPONENTS
PINS 11 ;
- clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL ;
- clk_axi + NET clk_axi + DIRECTION INPUT + USE SIGNAL ;
- clk_seed + NET clk_seed + DIRECTION INPUT + USE SIGNAL ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
- trk_valid + NET trk_valid + DIRECTION INPUT + USE SIGNAL ;
- dec_valid + NET dec_valid + DIRECTION OUTPUT + USE SIGNAL ;
- axi_awvalid + NET axi_awvalid + DIRECTION INPUT + USE SIGNAL ;
- axi_bvalid + NET axi_bvalid + DIRECTION OUTPUT + USE SIGNAL ;
- seed_valid + NET seed_valid + DIRECTION INPUT + USE SIGNAL ;
- seed_ready + NET seed_ready + DIRECTION OUTPUT + USE SIGNAL ;
- scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 17 ;
- clk_core ( PIN clk_core ) ( core_buffer A ) ;
- core_leaf ( core_buffer Y ) ( core_in CLK ) ( core_out CLK ) ;
- clk_axi ( PIN clk_axi ) ( axi_buffer A ) ;
- axi_leaf ( axi_buffer Y ) ( axi_in CLK ) ( axi_out CLK ) ;
- clk_seed ( PIN clk_seed ) ( seed_buffer A ) ;
- seed_leaf ( seed_buffer Y ) ( seed_in CLK ) ( seed_out CLK ) ;
- scan_en ( PIN scan_en ) ( core_in SE ) ( core_out SE ) ( axi_in SE ) ( axi_out SE ) ( seed_in SE ) ( seed_out SE ) ;
- scan_in ( PIN scan_in ) ( core_in SI ) ( core_out SI ) ( axi_in SI ) ( axi_out SI ) ( seed_in SI ) ( seed_out SI ) ;
- trk_valid ( PIN trk_valid ) ( core_in D ) ;
- core_link ( core_in QN ) ( core_out D ) ;
- dec_valid ( PIN dec_valid ) ( core_out QN ) ;
- axi_awvalid ( PIN axi_awvalid ) ( axi_in D ) ;
- axi_link ( axi_in QN ) ( axi_out D ) ;
- axi_bvalid ( PIN axi_bvalid ) ( axi_out QN ) ;
- seed_valid ( PIN seed_valid ) ( seed_in D ) ;
- seed_link ( seed_in QN ) ( seed_out D ) ;
- seed_ready ( PIN seed_ready ) ( seed_out QN ) ;
END NETS
END DESIGN
