VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tm2_spacing_good ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED TopMetal2 8000 + SHAPE STRIPE ( 100000 20000 ) ( 100000 300000 )
    NEW TopMetal2 8000 + SHAPE STRIPE ( 200000 20000 ) ( 200000 300000 )
    NEW TopMetal2 2000 + SHAPE STRIPE ( 300000 20000 ) ( 300000 300000 ) ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED TopMetal2 8000 + SHAPE STRIPE ( 113000 20000 ) ( 113000 300000 )
    NEW TopMetal2 2000 + SHAPE STRIPE ( 207000 100000 ) ( 207000 140000 )
    NEW TopMetal2 2000 + SHAPE STRIPE ( 304000 20000 ) ( 304000 300000 ) ;
END SPECIALNETS
END DESIGN
