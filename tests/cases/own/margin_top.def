VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN margin_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 260000 20000 ) ;
COMPONENTS 1 ;
    - u_block margin_block + FIXED ( 60000 0 ) N ;
END COMPONENTS
NETS 1 ;
    - data_in ( u_block data_in ) + USE SIGNAL
      + ROUTED Metal3 ( 24000 10000 ) ( 60100 * ) ;
END NETS
END DESIGN
