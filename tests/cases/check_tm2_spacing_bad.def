# ----------------------------------------------------------------
# check_tm2_spacing_bad.def  Wide TopMetal2 lines 4 um apart
# ----------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tm2_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 100000 ) ;
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 20000 20000 ) ( 280000 20000 )
    NEW TopMetal2 10000 + SHAPE STRIPE ( 20000 80000 ) ( 280000 80000 ) ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 20000 34000 ) ( 280000 34000 )
    NEW TopMetal2 10000 + SHAPE STRIPE ( 20000 65000 ) ( 280000 65000 ) ;
END SPECIALNETS
END DESIGN
