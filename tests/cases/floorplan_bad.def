VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN evb_beam ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1308480 665280 ) ;
ROW ROW_0 CoreSite 4800 7560 FS DO 2706 BY 1 STEP 480 0 ;
ROW ROW_170 CoreSite 4800 650160 N DO 2706 BY 1 STEP 480 0 ;
COMPONENTS 5 ;
    - u_bank0 RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 5220 7560 ) N ;
    - u_bank1 RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 5220 258900 ) N ;
    - first sg13g2_sdfrbpq_1 + PLACED ( 900000 100000 ) N ;
    - plain sg13g2_dfrbpq_1 + PLACED ( 920000 100000 ) N ;
    - u_reset.stage1$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 400000 203000 ) N ;
END COMPONENTS
PINS 5 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER Metal5 ( -2000 -325300 ) ( 2000 325300 )
        + FIXED ( 14240 332640 ) N ;
    - det_data[0] + NET det_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 500000 360 ) N ;
    - rec_valid + NET rec_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 820000 360 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 900000 360 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 901000 360 ) N ;
END PINS
NETS 3 ;
    - scan_in[0] ( PIN scan_in[0] ) ( first SCD ) + USE SIGNAL ;
    - link ( first Q ) ( u_reset.stage1$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_reset.stage1$_DFF_PN0_ Q ) + USE SIGNAL ;
END NETS
END DESIGN
