# ==========================================================================
# east_strap_missing.def east VDD pad without a strap of its net
# ==========================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bump_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 126368 60000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 26300 2151 ) ( 26300 57849 )
      NEW M9 1600 + SHAPE STRIPE ( 76300 2151 ) ( 76300 57849 )
      NEW M8 1600 + SHAPE STRIPE ( 3256 26300 ) ( 77100 26300 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 23700 2151 ) ( 23700 57849 )
      NEW M9 1600 + SHAPE STRIPE ( 73700 2151 ) ( 73700 57849 )
      NEW M9 1600 + SHAPE STRIPE ( 123700 2151 ) ( 123700 57849 )
      NEW M8 1600 + SHAPE STRIPE ( 2312 23700 ) ( 124208 23700 ) ;
END SPECIALNETS
END DESIGN
