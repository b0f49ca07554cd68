VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 3 ;
    - u1 INVx1_ASAP7_75t_R + PLACED ( 1000 1000 ) N ;
    - u2 INVx1_ASAP7_75t_R + PLACED ( 3000 1000 ) N ;
    - u3 INVx1_ASAP7_75t_R + PLACED ( 5000 1000 ) N ;
END COMPONENTS
PINS 2 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 5 ;
    - a ( PIN a ) ( u1 A ) + USE SIGNAL
      + ROUTED M2 ( 100 1000 ) ( 1000 * ) ;
    - n1 ( u1 Y ) ( u2 A )
      ( u3 A ) + USE SIGNAL
      + ROUTED M2 ( 1000 1000 ) ( 5000 * ) ;
    - y ( u2 Y ) ( PIN y ) + USE SIGNAL
      + ROUTED M2 ( 3000 1000 ) ( 9900 * ) ;
    - spare ( u3 Y ) + USE SIGNAL ;
    - empty + USE SIGNAL ;
END NETS
END DESIGN
