VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 72 + SHAPE FOLLOWPIN ( 0 1080 ) ( 9000 1080 ) ;
END SPECIALNETS
NETS 2 ;
    - a ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 1000 1000 ) ( 4000 * )
      NEW M2 ( 4000 1000 ) VIA23 ;
    - b ( u2 Y ) ( u3 A ) + USE SIGNAL
      + ROUTED M3 ( 3000 1000 ) ( * 4000 ) ;
END NETS
END DESIGN
