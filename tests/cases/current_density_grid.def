# Hand-written grid for the current density self-test: one rail, one strap and one via on each net
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN current_density_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 40000 ) ;
VIAS 1 ;
    - via1_2_2000_440_1_2_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 2  ;
END VIAS
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER Metal2 ( -1000 -20000 ) ( 1000 20000 )
        + FIXED ( 50000 20000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER Metal2 ( -1000 -20000 ) ( 1000 20000 )
        + FIXED ( 70000 20000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 10000 ) ( 100000 10000 )
      NEW Metal2 2000 + SHAPE STRIPE ( 50000 0 ) ( 50000 40000 )
      NEW Metal1 0 + SHAPE STRIPE ( 50000 10000 ) via1_2_2000_440_1_2_410_410 ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 30000 ) ( 100000 30000 )
      NEW Metal2 2000 + SHAPE STRIPE ( 70000 0 ) ( 70000 40000 )
      NEW Metal1 0 + SHAPE STRIPE ( 70000 30000 ) via1_2_2000_440_1_2_410_410 ;
END SPECIALNETS
END DESIGN
