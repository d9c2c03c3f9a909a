VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN margin_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 20000 ) ;
COMPONENTS 1 ;
    - input0 sg13g2_buf_1 + PLACED ( 134520 8000 ) N ;
END COMPONENTS
PINS 1 ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -100 ) ( 720 100 )
        + FIXED ( 0 10000 ) N ;
END PINS
NETS 1 ;
    - data_in ( PIN data_in ) ( input0 A ) + USE SIGNAL
      + ROUTED Metal3 ( 100 10000 ) ( 135000 * ) Via2_YX
      NEW Metal2 ( 135000 10000 ) Via1_XY ;
END NETS
END DESIGN
