VERSION 5.8 ;
DESIGN short_wire ;
UNITS DISTANCE MICRONS 1000 ;
NETS 5 ;
    - a ( u0 A ) ( u1 Y ) + USE SIGNAL
      + ROUTED M1 ( 1000 2000 ) VIA12 ( 1200 * ) VIA23 ( * 2500 ) VIA23 ( 1600 * ) ( 1603 * 0 ) ;
    - b ( u2 A ) ( u3 Y ) + USE SIGNAL
      + ROUTED M2 ( 3000 2000 0 ) ( 3004 * ) ( 3400 * ) VIA23
      NEW M3 ( 3400 2000 ) VIA23 ( * * 0 ) ( 3405 * ) ( 3800 * ) ;
    - c ( u4 A ) ( u5 Y ) + USE SIGNAL
      + ROUTED M2 ( 5000 2000 ) VIA23 ( * 2500 ) VIA23 ( 5400 * 0 ) ( 5403 * 0 ) ;
    - d ( u6 A ) ( u7 Y ) + USE SIGNAL
      + ROUTED M1 ( 1000 4000 ) VIA12 ( 1400 * ) ( 1403 * 0 ) VIA23 ( * 4500 ) ;
    - e ( u8 A ) ( u9 Y ) + USE SIGNAL
      + ROUTED M2 ( 7000 2000 ) ( 7400 * )
      NEW M2 ( 7200 2000 ) RECT ( -50 -20 50 20 ) ;
END NETS
END DESIGN
