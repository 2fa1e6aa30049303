VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rcmc_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 890400 1349460 ) ;
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 459480 ) N ;
    - sample_valid + NET sample_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 890040 500220 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 600180 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 890040 600180 ) N ;
END PINS
COMPONENTS 5 ;
    - u_buffer.u_sram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 20160 22680 ) W ;
    - u_fft.u_sram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 167410 1189810 ) N ;
    - near_sram sg13g2_inv_1 + PLACED ( 170000 300000 ) N ;
    - stage sg13g2_sdfrbpq_1 + PLACED ( 400000 600000 ) N ;
    - plain sg13g2_dfrbpq_1 + PLACED ( 420000 600000 ) N ;
END COMPONENTS
NETS 3 ;
    - scan_in[0] ( PIN scan_in[0] ) ( stage SCD ) + USE SIGNAL ;
    - link ( stage Q ) ( plain D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( plain Q ) + USE SIGNAL ;
END NETS
END DESIGN
