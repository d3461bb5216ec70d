VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN power_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 5000 0 ) ( 5000 100000 )
      NEW M9 1600 + SHAPE STRIPE ( 15000 0 ) ( 15000 100000 )
      NEW M9 1600 + SHAPE STRIPE ( 25000 0 ) ( 25000 100000 )
      NEW M9 1600 + SHAPE STRIPE ( 35000 0 ) ( 35000 100000 )
      NEW M9 1600 + SHAPE STRIPE ( 45000 0 ) ( 45000 100000 )
      NEW M9 1600 + SHAPE STRIPE ( 55000 0 ) ( 55000 100000 )
      NEW M9 1600 + SHAPE STRIPE ( 65000 0 ) ( 65000 100000 )
      NEW M9 1600 + SHAPE STRIPE ( 75000 0 ) ( 75000 100000 )
      NEW M9 1600 + SHAPE STRIPE ( 85000 0 ) ( 85000 100000 )
      NEW M9 1600 + SHAPE STRIPE ( 95000 0 ) ( 95000 100000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 10000 0 ) ( 10000 100000 )
      NEW M9 1600 + SHAPE STRIPE ( 20000 0 ) ( 20000 100000 )
      NEW M9 1600 + SHAPE STRIPE ( 30000 0 ) ( 30000 100000 )
      NEW M9 1600 + SHAPE STRIPE ( 40000 0 ) ( 40000 100000 )
      NEW M9 1600 + SHAPE STRIPE ( 50000 0 ) ( 50000 100000 )
      NEW M9 1600 + SHAPE STRIPE ( 60000 0 ) ( 60000 100000 )
      NEW M9 1600 + SHAPE STRIPE ( 70000 0 ) ( 70000 100000 )
      NEW M9 1600 + SHAPE STRIPE ( 80000 0 ) ( 80000 100000 )
      NEW M9 1600 + SHAPE STRIPE ( 90000 0 ) ( 90000 100000 ) ;
END SPECIALNETS
END DESIGN
