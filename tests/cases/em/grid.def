VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN em_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
VIAS 1 ;
    - via_m5_tm1
      + RECT Metal5 ( -1000 -500 ) ( 1000 500 )
      + RECT TopVia1 ( -630 -210 ) ( -210 210 )
      + RECT TopVia1 ( 210 -210 ) ( 630 210 )
      + RECT TopMetal1 ( -1000 -1000 ) ( 1000 1000 ) ;
END VIAS
PINS 1 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER TopMetal1 ( -1000 -1000 ) ( 1000 1000 ) + FIXED ( 50000 89000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED Metal5 2000 + SHAPE STRIPE ( 10000 50000 ) ( 90000 50000 )
      NEW TopMetal1 2000 + SHAPE STRIPE ( 50000 10000 ) ( 50000 90000 )
      NEW Metal5 0 + SHAPE STRIPE ( 50000 50000 ) via_m5_tm1 ;
END SPECIALNETS
END DESIGN
