VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rcmc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000000 1500000 ) ;
PINS 4 ;
    - beam_valid + NET beam_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1999640 600000 ) N ;
    - stack_valid + NET stack_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1999640 1300000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 700000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INPUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -5000 0 ) ( 5000 10000 )
        + FIXED ( 5000 100000 ) N ;
END PINS
COMPONENTS 10 ;
    - u_lane0 rcmc_lane + FIXED ( 40320 40320 ) N ;
    - u_lane1 rcmc_lane + FIXED ( 40320 380320 ) N ;
    - u_lane2 rcmc_lane + FIXED ( 900000 40320 ) W ;
    - u_lane3 rcmc_lane + FIXED ( 40320 720320 ) N ;
    - u_bank RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 1180000 400000 ) N ;
    - in_keepout sg13g2_buf_1 + PLACED ( 1700160 1300320 ) N ;
    - u_link_rx.pin_valid sg13g2_sdfrbpq_1 + PLACED ( 400320 600180 ) N ;
    - read_buffer sg13g2_buf_1 + PLACED ( 1200000 380000 ) N ;
    - read_flop sg13g2_sdfrbpq_1 + PLACED ( 1200000 300000 ) N ;
    - far_read_flop sg13g2_sdfrbpq_1 + PLACED ( 1250000 100000 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD )
      + ROUTED TopMetal1 4000 + SHAPE STRIPE ( 1800000 30000 ) ( 1800000 1470000 )
      NEW TopMetal2 10000 + SHAPE STRIPE ( 0 105000 ) ( 2000000 105000 ) + USE POWER ;
END SPECIALNETS
NETS 6 ;
    - into_keepout ( in_keepout A ) + USE SIGNAL
      + ROUTED Metal3 ( 1500000 1300320 ) ( 1900000 * )
      NEW Metal2 ( 1900000 1300320 ) ( * 1400000 ) ;
    - on_top_layer ( in_keepout X ) + USE SIGNAL
      + ROUTED TopMetal2 ( 100000 500000 ) ( 600000 * ) ;
    - beam_valid ( PIN beam_valid ) ( u_link_rx.pin_valid D ) + USE SIGNAL ;
    - read_bit ( u_bank A_DOUT[0] ) ( read_buffer A ) + USE SIGNAL ;
    - read_buffered ( read_buffer X ) ( read_flop D ) + USE SIGNAL ;
    - far_read_bit ( u_bank A_DOUT[1] ) ( far_read_flop D ) + USE SIGNAL ;
END NETS
END DESIGN
