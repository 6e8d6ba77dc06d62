# Placed tile at 43% utilization: one 256x64 SRAM and a flip-flop in a 40 x 40.5 um core
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mbist_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 42120 42660 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_149 asap7sc7p5t 1080 41310 FS DO 740 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_collar_0.u_sram.u_macro fakeram_256x64 + FIXED ( 1080 1080 ) N ;
    - u_link.rec_valid_reg SDFHx4_ASAP7_75t_L + PLACED ( 38000 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 38000 1350 ) N ;
END COMPONENTS
END DESIGN
