VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vertex_selector ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
ROW ROW_0 asap7sc7p5t 0 1080 FS DO 180 BY 1 STEP 216 0 ;
ROW ROW_1 asap7sc7p5t 0 2160 N DO 180 BY 1 STEP 216 0 ;
END DESIGN
