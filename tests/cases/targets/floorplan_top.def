# Top with a 15 um channel between the last two tiles and host_out_valid on the east edge
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mbist_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 200000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 11051 BY 1 STEP 54 0 ;
ROW ROW_731 asap7sc7p5t 1080 198450 FS DO 11051 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_tile_0 mbist_tile + FIXED ( 13356 113019 ) N ;
    - u_tile_1 mbist_tile + FIXED ( 159192 113019 ) N ;
    - u_tile_2 mbist_tile + FIXED ( 305028 113019 ) N ;
    - u_tile_3 mbist_tile + FIXED ( 455854 113019 ) N ;
END COMPONENTS
PINS 3 ;
    - clk_bist + NET clk_bist + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -19 ) ( 9 19 )
        + FIXED ( 4005 19 ) N ;
    - host_in_valid + NET host_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -19 ) ( 9 19 )
        + FIXED ( 6309 19 ) N ;
    - host_out_valid + NET host_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -19 -9 ) ( 19 9 )
        + FIXED ( 599981 20000 ) N ;
END PINS
END DESIGN
