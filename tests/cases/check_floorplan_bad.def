VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ldec_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 140000 155000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 2550 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 153630 N DO 2550 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - bank_0 fakeram_256x128 + FIXED ( 1080 2160 ) N ;
    - bank_1 fakeram_256x128 + FIXED ( 37800 2160 ) N ;
    - bank_2 fakeram_256x128 + FIXED ( 56160 2160 ) FN ;
    - bank_3 fakeram_256x128 + FIXED ( 74520 2160 ) N ;
    - log fakeram_256x64 + FIXED ( 92880 2160 ) N ;
    - chain_a SDFHx1_ASAP7_75t_R + PLACED ( 30000 40000 ) N ;
    - chain_b SDFHx1_ASAP7_75t_R + PLACED ( 30000 60000 ) N ;
    - u_sync.meta SDFHx1_ASAP7_75t_R + PLACED ( 60000 120000 ) N ;
    - near_bank SDFHx1_ASAP7_75t_R + PLACED ( 18000 40000 ) N ;
END COMPONENTS
PINS 8 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + PLACED ( 60000 154800 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -200 ) ( 9 200 ) + PLACED ( 61000 154800 ) N ;
    - scan_out[0] + NET chain_b_qn + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + PLACED ( 62000 154800 ) N ;
    - scan_out[1] + NET chain_c_qn + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -200 ) ( 9 200 ) + PLACED ( 63000 154800 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 200 80000 ) N ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M7 ( -16 -200 ) ( 16 200 ) + PLACED ( 64000 154800 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M5 ( -60 -200 ) ( 60 200 ) + FIXED ( 5000 154800 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER M6 ( -200 -144 ) ( 200 144 ) + FIXED ( 139800 5000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER ;
    - VSS ( * VSS ) + USE GROUND ;
END SPECIALNETS
NETS 7 ;
    - clk ( PIN clk ) ( chain_a CLK ) ( chain_b CLK ) ( u_sync.meta CLK ) ( near_bank CLK ) + USE SIGNAL ;
    - in_valid ( PIN in_valid ) ( chain_a D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_a SI ) + USE SIGNAL ;
    - chain_a_qn ( chain_a QN ) ( chain_b SI ) + USE SIGNAL ;
    - chain_b_qn ( chain_b QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_sync.meta SI ) + USE SIGNAL ;
    - chain_c_qn ( u_sync.meta QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
END NETS
END DESIGN
