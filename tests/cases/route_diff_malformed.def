VERSION 5.8 ;
DESIGN route_diff_case ;
UNITS DISTANCE MICRONS 1000 ;
NETS 3 ;
    - clk_leaf ( ff0 CLK ) ( buf0 Y ) + USE CLOCK + NONDEFAULTRULE CTS_NDR_0
      + ROUTED M2 ( 100 200 ) ( 500 * )
      NEW M3 ( 500 200 ) ( 600 800 )
      NEW M2 ( 500 200 ) VIA23
      NEW M1 TAPER ( 100 200 ) VIA12 ;
    - data ( ff0 D ) ( and0 Y ) + USE SIGNAL
      + ROUTED M2 ( 100 400 ) ( 300 * )
      NEW M2 ( 300 400 ) ( 700 * )
      NEW M1 ( 100 400 ) VIA12
      NEW M2 ( 700 400 ) RECT ( -23 -9 0 9 ) ;
    - spare ( and0 A ) ( tie0 H ) + USE SIGNAL ;
END NETS
END DESIGN
