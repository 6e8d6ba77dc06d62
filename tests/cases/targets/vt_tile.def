# Tile with two SLVT cells of three, 67% against the 32% limit
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mbist_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 135826 85701 ) ;
COMPONENTS 6 ;
    - u_collar_0.u_sram.u_macro fakeram_256x64 + FIXED ( 1080 43701 ) N ;
    - u_link.rec_valid_reg SDFHx4_ASAP7_75t_L + PLACED ( 60000 1080 ) N ;
    - u_link._101_ NAND2xp5_ASAP7_75t_SL + PLACED ( 61000 1080 ) N ;
    - u_link._102_ INVx2_ASAP7_75t_SL + PLACED ( 62000 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + PLACED ( 63000 1080 ) N ;
END COMPONENTS
END DESIGN
