VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pin_diode_classes ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 5 ;
    - input3 sg13g2_buf_2 + PLACED ( 0 3780 ) N ;
    - pin_diode_start sg13g2_antennanp + PLACED ( 2400 3780 ) N ;
    - input4 sg13g2_buf_2 + PLACED ( 0 7560 ) FS ;
    - pin_diode_go sg13g2_buf_1 + PLACED ( 2400 7560 ) FS ;
    - _101_ sg13g2_nand2_1 + PLACED ( 4800 3780 ) N ;
END COMPONENTS
PINS 3 ;
    - start + NET start + DIRECTION INPUT + USE SIGNAL ;
    - go + NET go + DIRECTION INPUT + USE SIGNAL ;
    - done + NET done + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 5 ;
    - start ( PIN start ) ( input3 A ) ( pin_diode_start A ) + USE SIGNAL ;
    - go ( PIN go ) ( input4 A ) ( pin_diode_go A ) + USE SIGNAL ;
    - net1 ( input3 X ) ( _101_ A ) + USE SIGNAL ;
    - net2 ( input4 X ) ( _101_ B ) + USE SIGNAL ;
    - done ( PIN done ) ( _101_ Y ) + USE SIGNAL ;
END NETS
END DESIGN
