VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 12 ;
    - u_and_0 AND2x2_ASAP7_75t_SL + PLACED ( 1000 1080 ) N ;
    - u_and_1 AND2x2_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
    - u_buf_0 BUFx4_ASAP7_75t_SL + PLACED ( 3000 1080 ) N ;
    - u_inv_0 INVx1_ASAP7_75t_R + PLACED ( 1000 2160 ) FS ;
    - u_inv_1 INVx1_ASAP7_75t_R + PLACED ( 2000 2160 ) FS ;
    - u_nand_0 NAND2xp5_ASAP7_75t_L + PLACED ( 3000 2160 ) FS ;
    - u_flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 4000 2160 ) FS ;
    - u_flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 1080 ) N ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
    - fill_1 FILLERxp5_ASAP7_75t_R + PLACED ( 5000 2160 ) FS ;
    - decap_0 DECAPx2_ASAP7_75t_R + PLACED ( 6000 1080 ) N ;
END COMPONENTS
END DESIGN
