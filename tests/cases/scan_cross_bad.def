# Lane column crossings, scan_good.v: chain 0 crosses the column three times and the pkt_clk chain twice
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scan_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 40000 ) ;

COMPONENTS 10 ;
    - u_column scan_column + FIXED ( 40000 5000 ) N ;
    - flop_00 sg13g2_sdfrbpq_1 + PLACED ( 5000 0 ) N ;
    - flop_01 sg13g2_sdfrbpq_1 + PLACED ( 70000 0 ) N ;
    - flop_02 sg13g2_sdfrbpq_1 + PLACED ( 5000 3780 ) FS ;
    - flop_10 sg13g2_sdfrbpq_1 + PLACED ( 5000 7560 ) N ;
    - flop_11 sg13g2_sdfrbpq_1 + PLACED ( 70000 3780 ) FS ;
    - flop_20 sg13g2_sdfrbpq_1 + PLACED ( 70000 7560 ) N ;
    - flop_21 sg13g2_sdfrbpq_1 + PLACED ( 5000 11340 ) FS ;
    - flop_22 sg13g2_sdfrbpq_1 + PLACED ( 70000 11340 ) FS ;
    - flop_23 sg13g2_sdfrbpq_1 + PLACED ( 70000 15120 ) N ;
END COMPONENTS

PINS 6 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 7560 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 15120 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 22680 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 99640 7560 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 99640 15120 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 99640 22680 ) N ;
END PINS

END DESIGN
