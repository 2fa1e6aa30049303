# Lane column crossings, scan_cross_lane.v: chain 0 returns from the lane to a west flip-flop
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scan_lane_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 40000 ) ;

COMPONENTS 6 ;
    - u_lane0 scan_column + FIXED ( 40000 5000 ) N ;
    - flop_west sg13g2_sdfrbpq_1 + PLACED ( 5000 0 ) N ;
    - flop_return sg13g2_sdfrbpq_1 + PLACED ( 5000 3780 ) FS ;
    - flop_east sg13g2_sdfrbpq_1 + PLACED ( 70000 0 ) N ;
    - flop_pkt_0 sg13g2_sdfrbpq_1 + PLACED ( 70000 3780 ) FS ;
    - flop_pkt_1 sg13g2_sdfrbpq_1 + PLACED ( 70000 7560 ) N ;
END COMPONENTS

PINS 4 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 7560 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 15120 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 99640 7560 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 99640 15120 ) N ;
END PINS

END DESIGN
