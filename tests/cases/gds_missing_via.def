VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
PINS 1 ;
    - probe + NET probe + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 0 ) ( 96 192 )
        + PLACED ( 0 5000 ) E ;
END PINS
NETS 1 ;
    - probe ( PIN probe ) + USE SIGNAL
      + ROUTED M2 ( 1000 1008 ) ( 3016 * ) VIA23
      NEW M3 ( 3016 1008 ) ( * 3000 ) VIA_NOT_IN_THE_LEF ;
END NETS
END DESIGN
