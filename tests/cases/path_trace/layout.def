VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trace ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
NETS 4 ;
    - branch ( driver X ) ( sink A ) + USE CLOCK
      + ROUTED Metal5 ( 10000 50000 ) ( 110000 * )
      NEW Metal4 ( 110000 50000 ) ( * 150000 )
      NEW Metal4 ( 110000 50000 ) Via4_YX ;
    - beside ( spare X ) ( gate CLK ) + USE CLOCK
      + ROUTED Metal5 ( 30000 50420 ) ( 90000 * )
      NEW Metal4 ( 110415 60000 ) ( * 100000 )
      NEW Metal5 ( 90000 50420 ) ( 110415 * ) ;
    - apart ( a Y ) ( b A ) + USE SIGNAL
      + ROUTED Metal5 ( 10000 55000 ) ( 110000 * ) ;
    - crossing ( c Y ) ( d A ) + USE SIGNAL
      + ROUTED Metal5 ( 50000 40000 ) ( * 60000 ) ;
END NETS
END DESIGN
