# Abstract readback case: a 200 x 160 um block with a keep-out in its north-east corner
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN abstract_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 160000 ) ;
COMPONENTS 2 ;
    - input_register sg13g2_dfrbpq_1 + PLACED ( 20160 22680 ) N ;
    - output_register sg13g2_dfrbpq_1 + PLACED ( 120000 22680 ) N ;
END COMPONENTS
PINS 5 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -100000 -5000 ) ( 100000 5000 )
        + FIXED ( 100000 80000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 60000 360 ) N ;
    - in_a + NET in_a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 40000 ) N ;
    - in_b + NET in_b + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 60000 ) N ;
    - out_a + NET out_a + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 199640 40000 ) N ;
END PINS
BLOCKAGES 7 ;
    - LAYER Metal1 RECT ( 160000 128000 ) ( 200000 160000 ) ;
    - LAYER Metal2 RECT ( 160000 128000 ) ( 200000 160000 ) ;
    - LAYER Metal3 RECT ( 160000 128000 ) ( 200000 160000 ) ;
    - LAYER Metal4 RECT ( 160000 128000 ) ( 200000 160000 ) ;
    - LAYER Metal5 RECT ( 160000 128000 ) ( 200000 160000 ) ;
    - LAYER TopMetal1 RECT ( 160000 128000 ) ( 200000 160000 ) ;
    - PLACEMENT RECT ( 160000 128000 ) ( 200000 160000 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 20160 26460 ) ( 179840 26460 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 100000 22680 ) ( 100000 120000 )
      NEW TopMetal2 10000 + SHAPE STRIPE ( 0 80000 ) ( 200000 80000 ) ;
END SPECIALNETS
NETS 3 ;
    - in_a ( PIN in_a ) ( input_register D ) + USE SIGNAL
      + ROUTED Metal3 ( 360 40000 ) ( 21000 * ) Via2_YX
      NEW Metal2 ( 21000 40000 ) ( * 24000 ) ;
    - out_a ( output_register Q ) ( PIN out_a ) + USE SIGNAL
      + ROUTED Metal4 ( 125000 24000 ) ( * 40000 ) Via3_XY
      NEW Metal3 ( 125000 40000 ) ( 199640 * ) ;
    - clk ( PIN clk ) ( input_register CLK ) ( output_register CLK ) + USE CLOCK
      + ROUTED Metal5 ( 60000 360 ) ( * 23000 ) ;
END NETS
END DESIGN
