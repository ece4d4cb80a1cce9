VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 40000 ) ;
COMPONENTS 15 ;
    - spare_g00_flop_0 SDFHx1_ASAP7_75t_R + FIXED ( 10000 10260 ) N ;
    - spare_g00_tielo TIELOx1_ASAP7_75t_R + FIXED ( 11350 10260 ) N ;
    - spare_g00_inv_0 INVx1_ASAP7_75t_R + FIXED ( 11512 10260 ) N ;
    - spare_g00_inv_1 INVx1_ASAP7_75t_R + FIXED ( 11728 10260 ) N ;
    - spare_g00_buf BUFx2_ASAP7_75t_R + FIXED ( 11944 10260 ) N ;
    - spare_g00_nand2 NAND2x1_ASAP7_75t_R + PLACED ( 14000 10260 ) N ;
    - spare_g00_nor2 NOR2x1_ASAP7_75t_R + FIXED ( 12538 10260 ) N ;
    - spare_g00_ao32 AO32x1_ASAP7_75t_R + FIXED ( 12862 10260 ) N ;
    - spare_g00_flop_1 SDFHx1_ASAP7_75t_R + FIXED ( 10000 10530 ) FS ;
    - spare_g00_oa332 OA332x1_ASAP7_75t_R + FIXED ( 11350 10530 ) FS ;
    - spare_g00_xor2 XOR2x2_ASAP7_75t_R + FIXED ( 11944 10530 ) FS ;
    - spare_g00_tiehi TIEHIx1_ASAP7_75t_R + FIXED ( 13078 10530 ) FS ;
    - near_q SDFHx1_ASAP7_75t_R + PLACED ( 20000 12000 ) N ;
    - far_q SDFHx1_ASAP7_75t_R + PLACED ( 60000 30000 ) N ;
    - logic_inv INVx2_ASAP7_75t_R + PLACED ( 21000 12000 ) N ;
END COMPONENTS
NETS 3 ;
    - spare_g00_low ( spare_g00_tielo L ) ( spare_g00_flop_0 D ) ( spare_g00_flop_0 SE ) ( spare_g00_flop_0 SI )
      ( spare_g00_flop_0 CLK ) ( spare_g00_inv_0 A ) ( spare_g00_inv_1 A ) ( spare_g00_buf A ) ( spare_g00_nand2 A )
      ( spare_g00_nand2 B ) ( spare_g00_nor2 A ) ( spare_g00_nor2 B ) ( spare_g00_flop_1 D ) ( spare_g00_flop_1 SE )
      ( spare_g00_flop_1 SI ) ( spare_g00_flop_1 CLK ) ( logic_inv A ) + USE SIGNAL ;
    - func_q ( near_q QN ) ( spare_g00_ao32 A1 ) + USE SIGNAL ;
    - clk ( near_q CLK ) ( far_q CLK ) + USE CLOCK ;
END NETS
END DESIGN
