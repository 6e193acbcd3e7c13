# ============================================================
# planted_strap.def : narrow strap 2 um beside a 10 um strap
# ============================================================
# Breaks TM2.bR once (x 107 um, a 150 um run). The short run at
# x 92 um and the strap 6 um from the second wide strap are legal.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tm2_planted ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 220000 ) ;

SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 100000 10000 ) ( 100000 210000 )
      NEW TopMetal2 10000 + SHAPE STRIPE ( 300000 10000 ) ( 300000 210000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED TopMetal2 2000 + SHAPE STRIPE ( 108000 20000 ) ( 108000 170000 )
      NEW TopMetal2 2000 + SHAPE STRIPE ( 92000 160000 ) ( 92000 200000 )
      NEW TopMetal2 2000 + SHAPE STRIPE ( 312000 10000 ) ( 312000 210000 ) ;
END SPECIALNETS

END DESIGN
