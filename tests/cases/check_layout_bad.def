VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mlat_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2800000 2800000 ) ;
ROW ROW_0 CoreSite 337440 340200 FS DO 4427 BY 1 STEP 480 0 ;
ROW ROW_560 CoreSite 337440 2457000 N DO 4427 BY 1 STEP 480 0 ;
COMPONENTS 16 ;
    - u_core.g_channel\[0\].u_channel.u_buffer.u_bank0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 337440 872880 ) W ;
    - u_pad_adc0_d0.u_cell sg13g2_IOPadIn + FIXED ( 1000000 2480000 ) S ;
    - u_pad_scan_en.u_cell sg13g2_IOPadIn + FIXED ( 1100000 2480000 ) S ;
    - u_core.u_reg_file.state_reg sg13g2_dfrbpq_1 + PLACED ( 2400000 2400000 ) N ;
    - u_core.u_reg_file.next_gate sg13g2_nand2_1 + PLACED ( 1500000 1500000 ) N ;
    - spare_0_0 sg13g2_nand2_2 + PLACED ( 400000 400000 ) N ;
    - spare_0_1 sg13g2_nand2_2 + PLACED ( 403000 400000 ) N ;
    - spare_0_2 sg13g2_nand2_2 + PLACED ( 406000 400000 ) N ;
    - spare_0_3 sg13g2_nand2_2 + PLACED ( 409000 400000 ) N ;
    - spare_0_4 sg13g2_nand2_2 + PLACED ( 412000 400000 ) N ;
    - spare_0_5 sg13g2_nand2_2 + PLACED ( 415000 400000 ) N ;
    - spare_0_6 sg13g2_nand2_2 + PLACED ( 418000 400000 ) N ;
    - spare_0_7 sg13g2_nand2_2 + PLACED ( 421000 400000 ) N ;
    - FILL_0 sg13g2_fill_2 + PLACED ( 400000 340200 ) FS ;
    - FILL_1 sg13g2_fill_2 + PLACED ( 400960 340200 ) FS ;
    - FILL_2 sg13g2_fill_2 + PLACED ( 401920 340200 ) FS ;
END COMPONENTS
PINS 2 ;
    - adc0_d[0] + NET adc0_d[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 1040000 2658500 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 1140000 2658500 ) N ;
END PINS
NETS 4 ;
    - adc0_d[0] ( PIN adc0_d[0] ) ( u_pad_adc0_d0.u_cell pad ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_pad_scan_en.u_cell pad ) + USE SIGNAL ;
    - core_scan_en ( u_pad_scan_en.u_cell p2c ) ( u_core.u_reg_file.next_gate A ) + USE SIGNAL ;
    - state ( u_core.u_reg_file.state_reg Q ) ( u_core.u_reg_file.next_gate B ) + USE SIGNAL ;
END NETS
END DESIGN
