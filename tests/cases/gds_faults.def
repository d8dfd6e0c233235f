VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gds_faults ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3456 4032 ) ;

SPECIALNETS 5 ;
- free_track_next_to_reserved
  + ROUTED M7 32 ( 144 0 ) ( 144 4032 ) ;
- free_track_strap
  + ROUTED M7 32 ( 208 0 ) ( 208 4032 ) ;
- on_reserved_track
  + ROUTED M7 32 ( 464 1000 ) ( 464 2000 ) ;
- on_m8
  + ROUTED M8 80 ( 0 3000 ) ( 3456 3000 ) ;
- on_m9
  + ROUTED M9 80 ( 1000 0 ) ( 1000 4032 ) ;
END SPECIALNETS

END DESIGN
