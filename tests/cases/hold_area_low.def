# Hold area test layout: four hold buffers, 4.7% of 620.5 um2 of cells
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 800000 300000 ) ;

COMPONENTS 39 ;
    - u_sram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 20000 140000 ) N ;
    - state_reg[0] sg13g2_sdfrbpq_1 + PLACED ( 20160 7560 ) N ;
    - state_reg[1] sg13g2_sdfrbpq_1 + PLACED ( 37440 7560 ) N ;
    - state_reg[2] sg13g2_sdfrbpq_1 + PLACED ( 54720 7560 ) N ;
    - state_reg[3] sg13g2_sdfrbpq_1 + PLACED ( 72000 7560 ) N ;
    - count_reg[0] sg13g2_sdfrbpq_1 + PLACED ( 20160 11340 ) FS ;
    - count_reg[1] sg13g2_sdfrbpq_1 + PLACED ( 37440 11340 ) FS ;
    - count_reg[2] sg13g2_sdfrbpq_1 + PLACED ( 54720 11340 ) FS ;
    - count_reg[3] sg13g2_sdfrbpq_1 + PLACED ( 72000 11340 ) FS ;
    - _101_ sg13g2_nand2_1 + PLACED ( 89280 7560 ) N ;
    - _102_ sg13g2_nand2_1 + PLACED ( 91200 7560 ) N ;
    - _103_ sg13g2_nand2_1 + PLACED ( 93120 7560 ) N ;
    - _104_ sg13g2_nand2_1 + PLACED ( 89280 11340 ) FS ;
    - _105_ sg13g2_nand2_1 + PLACED ( 91200 11340 ) FS ;
    - _106_ sg13g2_nand2_1 + PLACED ( 93120 11340 ) FS ;
    - _107_ sg13g2_inv_1 + PLACED ( 95040 7560 ) N ;
    - _108_ sg13g2_inv_1 + PLACED ( 96480 7560 ) N ;
    - _109_ sg13g2_inv_1 + PLACED ( 95040 11340 ) FS ;
    - _110_ sg13g2_inv_1 + PLACED ( 96480 11340 ) FS ;
    - rebuffer1 sg13g2_buf_2 + SOURCE TIMING + PLACED ( 97920 7560 ) N ;
    - rebuffer2 sg13g2_buf_2 + SOURCE TIMING + PLACED ( 97920 11340 ) FS ;
    - hold1 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 100320 7560 ) N ;
    - hold2 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 102240 7560 ) N ;
    - hold3 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 100320 11340 ) FS ;
    - hold4 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 102240 11340 ) FS ;
    - FILLER_0_0 sg13g2_fill_2 + SOURCE DIST + PLACED ( 104160 7560 ) N ;
    - FILLER_0_1 sg13g2_fill_2 + SOURCE DIST + PLACED ( 105120 7560 ) N ;
    - FILLER_0_2 sg13g2_fill_2 + SOURCE DIST + PLACED ( 106080 7560 ) N ;
    - FILLER_0_3 sg13g2_fill_2 + SOURCE DIST + PLACED ( 107040 7560 ) N ;
    - FILLER_0_4 sg13g2_fill_2 + SOURCE DIST + PLACED ( 108000 7560 ) N ;
    - FILLER_1_0 sg13g2_fill_2 + SOURCE DIST + PLACED ( 104160 11340 ) FS ;
    - FILLER_1_1 sg13g2_fill_2 + SOURCE DIST + PLACED ( 105120 11340 ) FS ;
    - FILLER_1_2 sg13g2_fill_2 + SOURCE DIST + PLACED ( 106080 11340 ) FS ;
    - FILLER_1_3 sg13g2_fill_2 + SOURCE DIST + PLACED ( 107040 11340 ) FS ;
    - FILLER_1_4 sg13g2_fill_2 + SOURCE DIST + PLACED ( 108000 11340 ) FS ;
    - DECAP_0 sg13g2_decap_4 + SOURCE DIST + PLACED ( 108960 7560 ) N ;
    - DECAP_1 sg13g2_decap_4 + SOURCE DIST + PLACED ( 110880 7560 ) N ;
    - DECAP_2 sg13g2_decap_4 + SOURCE DIST + PLACED ( 108960 11340 ) FS ;
    - DECAP_3 sg13g2_decap_4 + SOURCE DIST + PLACED ( 110880 11340 ) FS ;
END COMPONENTS

END DESIGN
