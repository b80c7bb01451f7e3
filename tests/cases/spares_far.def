VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_far ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 700800 52920 ) ;
ROW ROW_0 CoreSite 4800 7560 N DO 1440 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 11340 FS DO 1440 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 4800 15120 N DO 1440 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 4800 18900 FS DO 1440 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 4800 22680 N DO 1440 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 4800 26460 FS DO 1440 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 4800 30240 N DO 1440 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 4800 34020 FS DO 1440 BY 1 STEP 480 0 ;
COMPONENTS 42 ;
    - spare_c00_flop sg13g2_sdfrbp_1 + FIXED ( 28800 15120 ) N ;
    - spare_c00_clock_gate sg13g2_slgcp_1 + FIXED ( 47040 15120 ) N ;
    - spare_c00_tie_0 sg13g2_tielo + FIXED ( 55200 15120 ) N ;
    - spare_c00_tie_1 sg13g2_tielo + FIXED ( 57120 15120 ) N ;
    - spare_c00_diode sg13g2_antennanp + FIXED ( 59040 15120 ) N ;
    - spare_c00_inv_0 sg13g2_inv_2 + FIXED ( 60480 15120 ) N ;
    - spare_c00_inv_1 sg13g2_inv_2 + FIXED ( 62400 15120 ) N ;
    - spare_c00_nand2_0 sg13g2_nand2_2 + FIXED ( 28800 18900 ) FS ;
    - spare_c00_nand2_1 sg13g2_nand2_2 + FIXED ( 31680 18900 ) FS ;
    - spare_c00_nor2_0 sg13g2_nor2_2 + FIXED ( 34560 18900 ) FS ;
    - spare_c00_nor2_1 sg13g2_nor2_2 + FIXED ( 37440 18900 ) FS ;
    - spare_c00_mux2 sg13g2_mux2_1 + FIXED ( 40320 18900 ) FS ;
    - spare_c00_a21oi sg13g2_a21oi_1 + FIXED ( 45120 18900 ) FS ;
    - spare_c00_o21ai sg13g2_o21ai_1 + FIXED ( 47520 18900 ) FS ;
    - spare_c00_xor2 sg13g2_xor2_1 + FIXED ( 49920 18900 ) FS ;
    - spare_c00_buf sg13g2_buf_4 + FIXED ( 53760 18900 ) FS ;
    - spare_c00_delay sg13g2_dlygate4sd3_1 + FIXED ( 57600 18900 ) FS ;
    - spare_c00_tie_2 sg13g2_tielo + FIXED ( 61920 18900 ) FS ;
    - spare_c00_tie_3 sg13g2_tiehi + FIXED ( 63840 18900 ) FS ;
    - spare_c01_flop sg13g2_sdfrbp_1 + FIXED ( 600000 22680 ) N ;
    - spare_c01_clock_gate sg13g2_slgcp_1 + FIXED ( 618240 22680 ) N ;
    - spare_c01_tie_0 sg13g2_tielo + FIXED ( 626400 22680 ) N ;
    - spare_c01_tie_1 sg13g2_tielo + FIXED ( 628320 22680 ) N ;
    - spare_c01_diode sg13g2_antennanp + FIXED ( 630240 22680 ) N ;
    - spare_c01_inv_0 sg13g2_inv_2 + FIXED ( 631680 22680 ) N ;
    - spare_c01_inv_1 sg13g2_inv_2 + FIXED ( 633600 22680 ) N ;
    - spare_c01_nand2_0 sg13g2_nand2_2 + FIXED ( 600000 26460 ) FS ;
    - spare_c01_nand2_1 sg13g2_nand2_2 + FIXED ( 602880 26460 ) FS ;
    - spare_c01_nor2_0 sg13g2_nor2_2 + FIXED ( 605760 26460 ) FS ;
    - spare_c01_nor2_1 sg13g2_nor2_2 + FIXED ( 608640 26460 ) FS ;
    - spare_c01_mux2 sg13g2_mux2_1 + FIXED ( 611520 26460 ) FS ;
    - spare_c01_a21oi sg13g2_a21oi_1 + FIXED ( 616320 26460 ) FS ;
    - spare_c01_o21ai sg13g2_o21ai_1 + FIXED ( 618720 26460 ) FS ;
    - spare_c01_xor2 sg13g2_xor2_1 + FIXED ( 621120 26460 ) FS ;
    - spare_c01_buf sg13g2_buf_2 + FIXED ( 624960 26460 ) FS ;
    - spare_c01_delay sg13g2_dlygate4sd3_1 + FIXED ( 627360 26460 ) FS ;
    - spare_c01_tie_2 sg13g2_tielo + FIXED ( 631680 26460 ) FS ;
    - spare_c01_tie_3 sg13g2_tiehi + FIXED ( 633600 26460 ) FS ;
    - clkbuf_0_clk sg13g2_buf_8 + PLACED ( 300000 7560 ) N ;
    - u_reset_buffer sg13g2_buf_4 + PLACED ( 320160 7560 ) N ;
    - reset_tree_level1_0 sg13g2_buf_4 + PLACED ( 340320 7560 ) N ;
    - u_far_flop sg13g2_dfrbpq_1 + PLACED ( 320160 30240 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 20 ;
    - spare_c00_low_0 ( spare_c00_tie_0 L_LO ) ( spare_c00_flop D ) ( spare_c00_clock_gate GATE ) ( spare_c00_diode A ) ( spare_c00_inv_0 A ) ( spare_c00_inv_1 A ) ( spare_c00_nand2_0 A ) ( spare_c00_nand2_0 B ) ( spare_c00_nand2_1 A ) + USE SIGNAL ;
    - spare_c00_low_1 ( spare_c00_tie_1 L_LO ) ( spare_c00_nand2_1 B ) ( spare_c00_nor2_0 A ) ( spare_c00_nor2_0 B ) ( spare_c00_nor2_1 A ) ( spare_c00_nor2_1 B ) ( spare_c00_mux2 A0 ) ( spare_c00_mux2 A1 ) ( spare_c00_mux2 S ) + USE SIGNAL ;
    - spare_c00_low_2 ( spare_c00_tie_2 L_LO ) ( spare_c00_a21oi A1 ) ( spare_c00_a21oi A2 ) ( spare_c00_a21oi B1 ) ( spare_c00_o21ai B1 ) ( spare_c00_o21ai A1 ) ( spare_c00_o21ai A2 ) ( spare_c00_xor2 B ) ( spare_c00_xor2 A ) + USE SIGNAL ;
    - spare_c00_high_3 ( spare_c00_tie_3 L_HI ) ( spare_c00_buf A ) ( spare_c00_delay A ) + USE SIGNAL ;
    - spare_c00_gated_clock ( spare_c00_clock_gate GCLK ) ( spare_c00_flop CLK ) + USE CLOCK ;
    - clknet_0_clk ( spare_c00_clock_gate CLK ) ( spare_c01_clock_gate CLK ) ( u_far_flop CLK ) ( clkbuf_0_clk X ) + USE CLOCK ;
    - scan_en ( spare_c00_clock_gate SCE ) ( spare_c00_flop SCE ) ( spare_c01_clock_gate SCE ) ( spare_c01_flop SCE ) ( PIN scan_en ) + USE SIGNAL ;
    - reset_tree_net_level1_0 ( spare_c00_flop RESET_B ) ( spare_c01_flop RESET_B ) ( u_far_flop RESET_B ) ( reset_tree_level1_0 X ) + USE SIGNAL ;
    - spare_c01_low_0 ( spare_c01_tie_0 L_LO ) ( spare_c01_flop D ) ( spare_c01_clock_gate GATE ) ( spare_c01_diode A ) ( spare_c01_inv_0 A ) ( spare_c01_inv_1 A ) ( spare_c01_nand2_0 A ) ( spare_c01_nand2_0 B ) ( spare_c01_nand2_1 A ) + USE SIGNAL ;
    - spare_c01_low_1 ( spare_c01_tie_1 L_LO ) ( spare_c01_nand2_1 B ) ( spare_c01_nor2_0 A ) ( spare_c01_nor2_0 B ) ( spare_c01_nor2_1 A ) ( spare_c01_nor2_1 B ) ( spare_c01_mux2 A0 ) ( spare_c01_mux2 A1 ) ( spare_c01_mux2 S ) + USE SIGNAL ;
    - spare_c01_low_2 ( spare_c01_tie_2 L_LO ) ( spare_c01_a21oi A1 ) ( spare_c01_a21oi A2 ) ( spare_c01_a21oi B1 ) ( spare_c01_o21ai B1 ) ( spare_c01_o21ai A1 ) ( spare_c01_o21ai A2 ) ( spare_c01_xor2 B ) ( spare_c01_xor2 A ) + USE SIGNAL ;
    - spare_c01_high_3 ( spare_c01_tie_3 L_HI ) ( spare_c01_buf A ) ( spare_c01_delay A ) + USE SIGNAL ;
    - spare_c01_gated_clock ( spare_c01_clock_gate GCLK ) ( spare_c01_flop CLK ) + USE CLOCK ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - rst_n ( PIN rst_n ) ( u_reset_buffer A ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) + USE SIGNAL ;
    - reset_root ( u_reset_buffer X ) ( reset_tree_level1_0 A ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( spare_c00_flop SCD ) + USE SIGNAL ;
    - scan_1 ( spare_c00_flop Q ) ( spare_c01_flop SCD ) + USE SIGNAL ;
    - scan_out ( spare_c01_flop Q ) ( PIN scan_out ) + USE SIGNAL ;
END NETS
END DESIGN
