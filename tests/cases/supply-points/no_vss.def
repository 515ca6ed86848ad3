VERSION 5.8 ;
DESIGN dwe_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 297000 137430 ) ;
PINS 1 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -147420 -144 ) ( 147420 144 )
        + LAYER M6 ( -147420 -5544 ) ( 147420 -5256 )
        + FIXED ( 148500 68571 ) N ;
END PINS
END DESIGN
