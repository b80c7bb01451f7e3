VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN puppis_evb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 300000 ) ;
COMPONENTS 13 ;
    - u_beam0 evb_beam + FIXED ( 20000 180000 ) N ;
    - u_beam1 evb_beam + FIXED ( 230000 180000 ) FN ;
    - u_beam2 evb_beam + FIXED ( 20000 20000 ) FS ;
    - u_beam3 evb_beam + FIXED ( 230000 20000 ) S ;
    - u_outfifo.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 300000 135000 ) N ;
    - _101_ sg13g2_nand2_1 + PLACED ( 60000 140000 ) N ;
    - input1 sg13g2_buf_2 + PLACED ( 5000 150000 ) N ;
    - rebuffer1 sg13g2_buf_2 + PLACED ( 190000 150000 ) N ;
    - hold2 sg13g2_dlygate4sd3_1 + PLACED ( 280000 140000 ) FS ;
    - fanout3 sg13g2_buf_4 + PLACED ( 120000 170000 ) N ;
    - ANTENNA_1 sg13g2_antennanp + PLACED ( 200000 150000 ) N ;
    - rebuffer9 sg13g2_buf_2 + PLACED ( 150000 150000 ) N ;
    - FILLER_0_1 sg13g2_fill_2 + PLACED ( 160000 150000 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - start + NET start + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) + USE CLOCK ;
    - start ( PIN start ) ( input1 A ) + USE SIGNAL ;
    - net1 ( input1 X ) ( rebuffer9 A ) + USE SIGNAL ;
    - net2 ( rebuffer9 X ) ( rebuffer1 A ) ( ANTENNA_1 A ) + USE SIGNAL ;
    - net3 ( rebuffer1 X ) ( _101_ A ) ( hold2 A ) + USE SIGNAL ;
    - net4 ( hold2 X ) ( u_outfifo.u_macro A_DIN[0] ) + USE SIGNAL ;
    - net5 ( u_beam0 rec_valid ) ( fanout3 A ) + USE SIGNAL ;
END NETS
END DESIGN
