# Top with one tile copy and one RVT cell of its own
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mbist_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 200000 ) ;
COMPONENTS 2 ;
    - u_tile_0 mbist_tile + FIXED ( 13356 112992 ) N ;
    - u_xbar._201_ NOR2x1_ASAP7_75t_R + PLACED ( 300000 40000 ) N ;
END COMPONENTS
END DESIGN
