VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 2 ;
    - u1 INVx1_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - u2 INVx1_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
END COMPONENTS
NETS 3 ;
    - routed_a ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 1200 1350 ) ( 3200 * ) VIA12
      NEW M1 ( 3200 1350 ) RECT ( -9 -9 9 9 ) ;
    - count\[1\] ( u2 Y ) + USE SIGNAL
      + ROUTED M2 ( 3300 1350 ) ( 3500 * ) ;
    - open_c ( u1 A ) + USE SIGNAL ;
END NETS
END DESIGN
