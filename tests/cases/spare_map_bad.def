VERSION 5.8 ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 6 ;
    - spare_0_tie_0 sg13g2_tielo + PLACED ( 10000 10000 ) N ;
    - spare_0_dfrbp_1_0 sg13g2_dfrbp_1 + PLACED ( 12000 10000 ) N ;
    - spare_0_nand2_1_0 sg13g2_nand2_1 + PLACED ( 26000 10000 ) N ;
    - spare_1_tie_0 sg13g2_tielo + PLACED ( 60000 60000 ) N ;
    - spare_1_nand2_1_0 sg13g2_nand2_1 + PLACED ( 62000 60000 ) N ;
    - logic_flop sg13g2_sdfrbpq_1 + PLACED ( 90000 90000 ) N ;
END COMPONENTS
NETS 4 ;
    - spare_0_low_0 ( spare_0_tie_0 L_LO ) ( spare_0_dfrbp_1_0 D ) ( spare_0_dfrbp_1_0 CLK ) ( spare_0_dfrbp_1_0 RESET_B ) ( spare_0_nand2_1_0 A ) ( logic_flop D ) ;
    - spare_1_low_0 ( spare_1_tie_0 L_LO ) ( spare_1_nand2_1_0 A ) ;
    - stray ( spare_0_nand2_1_0 Y ) ( spare_1_nand2_1_0 B ) ;
    - logic_clock ( logic_flop CLK ) ;
END NETS
END DESIGN
