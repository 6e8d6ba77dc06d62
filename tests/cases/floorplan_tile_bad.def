# Placed tile with floorplan faults, for the floorplan check: the core is
# too small for the synthesized area, an SRAM is turned R90, another stands
# off the north edge and a third juts past the core's east edge, the SRAMs
# have no supply connections, the record link leaves by the north edge, a
# supply pin is on M7, and no scan chain is stitched.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mbist_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 140000 88000 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 2552 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 86670 N DO 2552 BY 1 STEP 54 0 ;

COMPONENTS 4 ;
    - u_collar_0.u_sram.u_macro fakeram_256x64 + FIXED ( 1080 40000 ) FN ;
    - u_collar_1.u_sram.u_macro fakeram_256x64 + FIXED ( 60000 44940 ) E ;
    - u_collar_2.u_sram.u_macro fakeram7_128x64 + FIXED ( 90000 65340 ) FN ;
    - u_collar_3.u_sram.u_macro fakeram7_256x32 + FIXED ( 130560 44940 ) N ;
END COMPONENTS

PINS 11 ;
    - rec_valid + NET rec_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 0 ) ( 9 200 ) + FIXED ( 70000 87800 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 0 ) ( 9 200 ) + FIXED ( 100000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 0 ) ( 9 200 ) + FIXED ( 101000 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 0 ) ( 9 200 ) + FIXED ( 102000 0 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 0 ) ( 9 200 ) + FIXED ( 103000 0 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 0 ) ( 9 200 ) + FIXED ( 104000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 0 ) ( 9 200 ) + FIXED ( 105000 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 0 ) ( 9 200 ) + FIXED ( 106000 0 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 0 ) ( 9 200 ) + FIXED ( 107000 0 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 0 ) ( 9 200 ) + FIXED ( 108000 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M7 ( -500 -500 ) ( 500 500 ) + FIXED ( 70000 44000 ) N ;
END PINS

NETS 10 ;
    - rec_valid ( PIN rec_valid ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) + USE SIGNAL ;
END NETS

SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER ;
END SPECIALNETS

END DESIGN
