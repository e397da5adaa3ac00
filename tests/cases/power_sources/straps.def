VERSION 5.8 ;
DESIGN power_sources_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M8 2000 + SHAPE STRIPE ( 0 10000 ) ( 100000 10000 )
      NEW M8 2000 + SHAPE STRIPE ( 0 20000 ) ( 100000 20000 )
      NEW M9 2000 + SHAPE STRIPE ( 10000 0 ) ( 10000 100000 )
      NEW M9 2000 + SHAPE STRIPE ( 16000 0 ) ( 16000 100000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M8 2000 + SHAPE STRIPE ( 0 15000 ) ( 100000 15000 )
      NEW M9 2000 + SHAPE STRIPE ( 13000 0 ) ( 13000 100000 ) ;
END SPECIALNETS
END DESIGN
