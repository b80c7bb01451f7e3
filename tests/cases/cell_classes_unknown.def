VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cell_classes_unknown ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 8 ;
    - _101_ sg13g2_nand2_1 + PLACED ( 2400 3780 ) N ;
    - u_core.state_reg sg13g2_sdfrbpq_1 + PLACED ( 4800 3780 ) N ;
    - clkbuf_0_clk sg13g2_buf_8 + PLACED ( 24000 3780 ) N ;
    - input3 sg13g2_buf_2 + PLACED ( 0 7560 ) FS ;
    - FILLER_0_12 sg13g2_fill_2 + PLACED ( 960 3780 ) N ;
    - u_core.state_latch sg13g2_dlhq_1 + PLACED ( 4800 7560 ) FS ;
    - clone7 sg13g2_nand2_1 + PLACED ( 12000 7560 ) FS ;
    - hold12 sg13g2_buf_2 + PLACED ( 14400 7560 ) FS ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - start + NET start + DIRECTION INPUT + USE SIGNAL ;
    - done + NET done + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clk_0 ( clkbuf_0_clk X ) ( hold12 A ) ( u_core.state_latch GATE ) + USE CLOCK ;
    - clk_1 ( hold12 X ) ( u_core.state_reg CLK ) + USE CLOCK ;
    - start ( PIN start ) ( input3 A ) + USE SIGNAL ;
    - net1 ( input3 X ) ( _101_ A ) ( clone7 A ) + USE SIGNAL ;
    - done ( PIN done ) ( _101_ Y ) ( u_core.state_reg D ) ( clone7 B ) + USE SIGNAL ;
END NETS
END DESIGN
