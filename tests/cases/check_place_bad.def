VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN place_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 50000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 400 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - flop_a DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - flop_b DFFHQNx1_ASAP7_75t_R + PLACED ( 2700 1080 ) N ;
    - ram_a fakeram_256x64 + FIXED ( 10000 1080 ) N ;
    - ram_b fakeram_256x64 + FIXED ( 20000 1080 ) N ;
    - ram_c fakeram_256x64 + PLACED ( 50000 1081 ) E ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -12 0 ) ( 12 48 ) + PLACED ( 1000 0 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -12 0 ) ( 12 48 ) + PLACED ( 2000 0 ) N ;
    - d_spare + NET d_spare + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -12 0 ) ( 12 48 ) + PLACED ( 3000 0 ) N ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -12 0 ) ( 12 48 ) + PLACED ( 4000 0 ) N ;
    - q_spare + NET q_spare + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -12 0 ) ( 12 48 ) + PLACED ( 5000 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M6 ( -100 0 ) ( 100 200 ) + FIXED ( 30000 0 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER M6 ( -100 0 ) ( 100 200 ) + FIXED ( 32000 0 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( flop_a VDD ) + USE POWER
      + ROUTED M6 200 + SHAPE STRIPE ( 30000 0 ) ( 30000 40000 ) ;
    - VSS ( PIN VSS ) ( flop_a VSS ) ( flop_b VSS ) ( ram_a VSS ) ( ram_b VSS ) ( ram_c VSS ) + USE GROUND ;
END SPECIALNETS
NETS 5 ;
    - clk ( PIN clk ) ( flop_a CLK ) ( flop_b CLK ) + USE SIGNAL ;
    - d ( PIN d ) ( flop_a D ) + USE SIGNAL ;
    - d_spare ( PIN d_spare ) ( flop_b D ) + USE SIGNAL ;
    - q ( PIN q ) ( flop_a QN ) + USE SIGNAL ;
    - q_spare ( PIN q_spare ) ( flop_b QN ) + USE SIGNAL ;
END NETS
END DESIGN
