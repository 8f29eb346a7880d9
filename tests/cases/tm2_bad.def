VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case_tm2 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 220000 160000 ) ;
SPECIALNETS 1 ;
- VDD + USE POWER
  + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 0 5000 ) ( 200000 * )
  NEW TopMetal2 10000 + SHAPE STRIPE ( 0 21000 ) ( 200000 * )
  NEW TopMetal2 3000 + SHAPE STRIPE ( 0 41500 ) ( 200000 * )
  NEW TopMetal2 3000 + SHAPE STRIPE ( 0 48500 ) ( 200000 * )
  NEW TopMetal2 10000 + SHAPE STRIPE ( 0 75000 ) ( 200000 * )
  NEW TopMetal2 3000 + SHAPE STRIPE ( 20000 85500 ) ( 60000 * )
  NEW TopMetal2 10000 + SHAPE STRIPE ( 0 115000 ) ( 100000 * )
  NEW TopMetal2 10000 + SHAPE STRIPE ( 0 129000 ) ( 100000 * ) ;
END SPECIALNETS
END DESIGN
