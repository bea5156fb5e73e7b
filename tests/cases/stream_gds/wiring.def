VERSION 5.8 ;
DESIGN via_count_case ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
PINS 1 ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -48 ) ( 48 48 )
        + VIA VIA34 ( 0 0 )
        + PLACED ( 0 20000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 72 + SHAPE FOLLOWPIN ( 0 1080 ) ( 40000 1080 )
      NEW M2 0 + SHAPE STRIPE ( 2000 1080 ) VIA12 DO 4 BY 1 STEP 72 0
      NEW M3 0 + SHAPE STRIPE ( 4000 1080 ) VIA23 N ;
END SPECIALNETS
NETS 3 ;
    - net_a ( u1 A ) ( u2 Y ) + USE SIGNAL
      + ROUTED M1 ( 1000 2000 ) VIA12 VIA23 ( * 3000 ) VIA23 ( 1500 * )
     ( 1600 * ) VIA23 VIA12
      NEW M2 ( 1500 3000 ) MASK 2 VIA23 ( * 3500 0 ) ;
    - net_b ( u3 A ) ( u4 Y ) + USE SIGNAL
      + ROUTED M2 ( 5000 5000 ) ( 5400 * ) VIA23
      NEW M3 ( 5400 5000 ) RECT ( -9 -9 9 9 )
      NEW M2 ( 5000 5000 ) VIRTUAL ( 5100 5000 ) ;
    - net_c ( u5 A ) ( u6 Y ) + USE SIGNAL
      + ROUTED M3 ( 7000 7000 ) VIA34 FS DO 2 BY 3 ( * 7400 ) ;
END NETS
END DESIGN
