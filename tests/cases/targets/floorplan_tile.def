# Routed tile, square, with rec_valid on the north edge
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mbist_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 42120 42660 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_149 asap7sc7p5t 1080 41310 FS DO 740 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - u_link.rec_valid_reg SDFHx4_ASAP7_75t_L + PLACED ( 38000 1080 ) N ;
END COMPONENTS
PINS 3 ;
    - rec_valid + NET rec_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -19 ) ( 9 19 )
        + FIXED ( 20000 42641 ) N ;
    - rec_ready + NET rec_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -19 ) ( 9 19 )
        + FIXED ( 21000 19 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -20000 -144 ) ( 20000 144 )
        + FIXED ( 21080 42000 ) N ;
END PINS
END DESIGN
