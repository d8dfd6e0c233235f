VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN via_faults ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4000 4000 ) ;

VIAS 2 ;
- strap_cut_56
  + RECT M5 ( -12 -144 ) ( 12 144 )
  + RECT V5 ( -12 -144 ) ( 12 144 )
  + RECT M6 ( -12 -144 ) ( 12 144 ) ;
- signal_cut_23
  + RECT M2 ( -9 -9 ) ( 9 9 )
  + RECT V2 ( -9 -9 ) ( 9 9 )
  + RECT M3 ( -9 -9 ) ( 9 9 ) ;
END VIAS

SPECIALNETS 6 ;
- strap_flush_north
  + ROUTED M6 288 ( 0 1856 ) ( 4000 1856 )
    NEW M5 24 ( 500 200 ) ( 500 2000 )
    NEW M5 0 ( 500 1856 ) strap_cut_56 ;
- strap_past_by_enclosure
  + ROUTED M6 288 ( 0 2856 ) ( 4000 2856 )
    NEW M5 24 ( 1000 200 ) ( 1000 3011 )
    NEW M5 0 ( 1000 2856 ) strap_cut_56 ;
- strap_wide_flush
  + ROUTED M6 288 ( 0 856 ) ( 4000 856 )
    NEW M5 46 ( 1500 200 ) ( 1500 1000 )
    NEW M5 0 ( 1500 856 ) strap_cut_56 ;
- strap_short_south
  + ROUTED M6 288 ( 0 3556 ) ( 4000 3556 )
    NEW M5 24 ( 2000 3412 ) ( 2000 3800 )
    NEW M5 0 ( 2000 3556 ) strap_cut_56 ;
- wire_end_short
  + ROUTED M2 18 ( 2500 500 ) ( 3011 500 )
    NEW M3 18 ( 3000 500 ) ( 3000 1000 )
    NEW M2 0 ( 3000 500 ) signal_cut_23 ;
- wire_end_enclosed
  + ROUTED M2 18 ( 2500 1500 ) ( 3014 1500 )
    NEW M3 18 ( 3000 1500 ) ( 3000 1000 )
    NEW M2 0 ( 3000 1500 ) signal_cut_23 ;
END SPECIALNETS

END DESIGN
