VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 2000 + SHAPE STRIPE ( 1000 500 ) ( 1000 59500 )
      NEW M9 2000 + SHAPE STRIPE ( 7000 500 ) ( 7000 59500 )
      NEW M9 2000 + SHAPE STRIPE ( 13000 500 ) ( 13000 59500 )
      NEW M9 2000 + SHAPE STRIPE ( 19000 500 ) ( 19000 59500 )
      NEW M9 2000 + SHAPE STRIPE ( 25000 500 ) ( 25000 59500 )
      NEW M9 2000 + SHAPE STRIPE ( 31000 500 ) ( 31000 59500 )
      NEW M9 2000 + SHAPE STRIPE ( 37000 500 ) ( 37000 59500 )
      NEW M9 2000 + SHAPE STRIPE ( 43000 500 ) ( 43000 59500 )
      NEW M9 2000 + SHAPE STRIPE ( 49000 500 ) ( 49000 59500 )
      NEW M9 2000 + SHAPE STRIPE ( 55000 500 ) ( 55000 59500 )
      ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 2000 + SHAPE STRIPE ( 4000 500 ) ( 4000 59500 )
      NEW M9 2000 + SHAPE STRIPE ( 10000 500 ) ( 10000 59500 )
      NEW M9 2000 + SHAPE STRIPE ( 16000 500 ) ( 16000 59500 )
      NEW M9 2000 + SHAPE STRIPE ( 22000 500 ) ( 22000 59500 )
      NEW M9 2000 + SHAPE STRIPE ( 28000 500 ) ( 28000 59500 )
      NEW M9 2000 + SHAPE STRIPE ( 34000 500 ) ( 34000 59500 )
      NEW M9 2000 + SHAPE STRIPE ( 40000 500 ) ( 40000 59500 )
      NEW M9 2000 + SHAPE STRIPE ( 46000 500 ) ( 46000 59500 )
      NEW M9 2000 + SHAPE STRIPE ( 52000 500 ) ( 52000 59500 )
      NEW M9 2000 + SHAPE STRIPE ( 58000 500 ) ( 58000 59500 )
      ;
END SPECIALNETS
END DESIGN
