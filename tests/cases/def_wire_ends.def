VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wire_ends ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 200000 ) ;
NETS 4 ;
    - short_end ( a Y ) ( b A ) + USE SIGNAL
      + ROUTED M1 ( 57861 23265 ) VIA12 VIA23 ( * 23031 ) VIA23
     ( 57213 * ) VIA23 ( * 24147 ) VIA23 VIA12
      NEW M3 ( 57213 24147 ) ( * 24957 ) VIA23 ( 57000 * ) ( 56997 * 0 )
      NEW M2 ( 57393 23139 ) VIA12 ;
    - end_after_zero ( c Y ) ( d A ) + USE SIGNAL
      + ROUTED M2 ( 154017 146529 ) ( 154197 * ) VIA23 ( * 142677 ) VIA23 ( 152760 * 0 ) ( 152757 * 0 ) ;
    - long_end ( e Y ) ( f A ) + USE SIGNAL
      + ROUTED M2 ( 10000 5000 ) ( 10100 * ) ( 10120 * 0 ) ;
    - turn_back ( g Y ) ( h A ) + USE SIGNAL
      + ROUTED M2 ( 20000 5000 ) ( 20100 * ) ( 20097 * 0 ) ;
END NETS
END DESIGN
