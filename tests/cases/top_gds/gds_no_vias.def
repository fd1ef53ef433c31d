VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
NETS 1 ;
- bare_wire
  + ROUTED M2 ( 1000 1008 ) ( 19000 * )
  NEW M3 ( 2016 1000 ) ( * 19000 )
  NEW M4 ( 1000 2016 ) ( 19000 * )
  NEW M5 ( 3024 1000 ) ( * 19000 )
  NEW M6 ( 1000 3072 ) ( 19000 * )
  NEW M7 ( 4032 1000 ) ( * 19000 ) ;
END NETS
END DESIGN
