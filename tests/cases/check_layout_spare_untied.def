VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mlat_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
ROW ROW_0 CoreSite 100320 100800 FS DO 1666 BY 1 STEP 480 0 ;
ROW ROW_200 CoreSite 100320 856800 N DO 1666 BY 1 STEP 480 0 ;
COMPONENTS 11 ;
    - u_core.u_reg_file.state_reg sg13g2_dfrbpq_1 + PLACED ( 500000 500000 ) N ;
    - spare_0_tie_0 sg13g2_tielo + PLACED ( 540000 500000 ) N ;
    - spare_0_tie_1 sg13g2_tielo + PLACED ( 540000 503780 ) N ;
    - spare_0_0 sg13g2_nand2_2 + PLACED ( 545000 500000 ) N ;
    - spare_0_1 sg13g2_nand2_2 + PLACED ( 553000 500000 ) N ;
    - spare_0_2 sg13g2_nor2_2 + PLACED ( 561000 500000 ) N ;
    - spare_0_3 sg13g2_nor2_2 + PLACED ( 569000 500000 ) N ;
    - spare_0_4 sg13g2_inv_4 + PLACED ( 577000 500000 ) N ;
    - spare_0_5 sg13g2_inv_4 + PLACED ( 585000 500000 ) N ;
    - spare_0_6 sg13g2_mux2_2 + PLACED ( 593000 500000 ) N ;
    - spare_0_7 sg13g2_dfrbpq_1 + PLACED ( 601000 500000 ) N ;
END COMPONENTS
NETS 3 ;
    - spare_0_low_0 ( spare_0_tie_0 L_LO ) ( spare_0_0 A ) ( spare_0_0 B ) ( spare_0_1 A ) ( spare_0_1 B ) ( spare_0_2 A ) ( spare_0_2 B ) ( spare_0_3 A ) ( spare_0_3 B ) + USE SIGNAL ;
    - spare_0_low_1 ( spare_0_tie_1 L_LO ) ( spare_0_4 A ) ( spare_0_5 A ) ( spare_0_6 A0 ) ( spare_0_6 A1 ) ( spare_0_7 D ) ( spare_0_7 RESET_B ) + USE SIGNAL ;
    - state ( u_core.u_reg_file.state_reg Q ) ( spare_0_6 S ) + USE SIGNAL ;
END NETS
END DESIGN
