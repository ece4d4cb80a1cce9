VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ldec_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 523584 423360 ) ;
COMPONENTS 9 ;
- u_tile_0 ldec_tile + PLACED ( 8208 10800 ) N ;
- u_tile_1 ldec_tile + PLACED ( 136944 10800 ) N ;
- u_tile_2 ldec_tile + PLACED ( 265680 10800 ) N ;
- u_tile_3 ldec_tile + PLACED ( 394416 10800 ) N ;
- u_tile_4 ldec_tile + PLACED ( 8208 241920 ) FS ;
- u_tile_5 ldec_tile + PLACED ( 136944 241920 ) FS ;
- u_tile_6 ldec_tile + PLACED ( 265680 241920 ) FS ;
- u_tile_7 ldec_tile + PLACED ( 394416 241920 ) FS ;
- u_phy rx_phy + PLACED ( 20160 191616 ) N ;
END COMPONENTS
END DESIGN
