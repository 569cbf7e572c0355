VERSION 5.8 ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER ;
END SPECIALNETS
NETS 2 ;
    - a ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED Metal2 ( 1000 2000 ) ( 5000 * ) ;
    - b ( u2 Y ) ( u3 A ) + USE SIGNAL
      + ROUTED Metal3 ( 5000 2000 ) ( * 9000 ) ;
END NETS
END DESIGN
