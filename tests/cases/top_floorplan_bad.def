VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN puppis_evb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2760480 2003400 ) ;
ROW ROW_HIST0 CoreSite 49920 1120000 FS DO 1500 BY 1 STEP 480 0 ;
ROW ROW_HIST1 CoreSite 49920 1074000 N DO 1500 BY 1 STEP 480 0 ;
ROW ROW_HIST2 CoreSite 49920 870000 N DO 1500 BY 1 STEP 480 0 ;
ROW ROW_FIFO0 CoreSite 1926240 1040000 FS DO 1700 BY 1 STEP 480 0 ;
ROW ROW_FIFO1 CoreSite 1926240 955000 N DO 1700 BY 1 STEP 480 0 ;
COMPONENTS 9 ;
    - u_beam0 evb_beam + FIXED ( 24960 1298040 ) N ;
    - u_beam1 evb_beam + FIXED ( 1425120 1298040 ) FN ;
    - u_beam2 evb_beam + FIXED ( 24960 24960 ) FS ;
    - u_beam3 evb_beam + FIXED ( 1395360 24960 ) N ;
    - gen_hist\[0\].u_hist.u_sram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 49920 1136500 ) N ;
    - gen_hist\[1\].u_hist.u_sram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 49920 933210 ) FS ;
    - gen_hist\[2\].u_hist.u_sram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 49920 729930 ) FS ;
    - u_outfifo.g_bank\[0\].u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1926240 1052100 ) N ;
    - u_outfifo.g_bank\[1\].u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1926240 759960 ) N ;
END COMPONENTS
PINS 7 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -20000 -10000 ) ( 20000 10000 )
        + FIXED ( 235020 1993400 ) N
      + PORT
        + LAYER TopMetal2 ( -20000 -10000 ) ( 20000 10000 )
        + FIXED ( 695040 10000 ) N
      + PORT
        + LAYER TopMetal2 ( -20000 -10000 ) ( 20000 10000 )
        + FIXED ( 1155060 1993400 ) N
      + PORT
        + LAYER TopMetal2 ( -20000 -10000 ) ( 20000 10000 )
        + FIXED ( 1615080 10000 ) N
      + PORT
        + LAYER TopMetal2 ( -20000 -10000 ) ( 20000 10000 )
        + FIXED ( 2075100 1993400 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal2 ( -20000 -10000 ) ( 20000 10000 )
        + FIXED ( 235020 10000 ) N
      + PORT
        + LAYER TopMetal2 ( -20000 -10000 ) ( 20000 10000 )
        + FIXED ( 695040 1993400 ) N
      + PORT
        + LAYER TopMetal2 ( -20000 -10000 ) ( 20000 10000 )
        + FIXED ( 1155060 10000 ) N
      + PORT
        + LAYER TopMetal2 ( -20000 -10000 ) ( 20000 10000 )
        + FIXED ( 1615080 1993400 ) N
      + PORT
        + LAYER TopMetal2 ( -20000 -10000 ) ( 20000 10000 )
        + FIXED ( 2075100 10000 ) N
      + PORT
        + LAYER TopMetal2 ( -20000 -10000 ) ( 20000 10000 )
        + FIXED ( 2535120 1993400 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2760120 1255800 ) N ;
    - det_valid[3] + NET det_valid[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1332980 2002900 ) N ;
    - det_valid[20] + NET det_valid[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1332980 2002900 ) N ;
    - m_axis_tdata[0] + NET m_axis_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2760120 1001700 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 760200 ) N ;
END PINS
END DESIGN
