VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mizar_sdp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
SPECIALNETS 1 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED TopMetal1 5000 + SHAPE STRIPE ( 10000 50000 ) ( 90000 50000 )
  NEW TopMetal2 5000 + SHAPE STRIPE ( 50000 10000 ) ( 50000 90000 ) ;
END SPECIALNETS
END DESIGN
