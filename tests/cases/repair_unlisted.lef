VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO evb_beam
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 150 BY 100 ;
  PIN det_valid[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
  END det_valid[0]
  PIN cfg_wdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
  END cfg_wdata[0]
  PIN rec_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END rec_valid
END evb_beam

MACRO RM_IHPSG13_1P_512x64_c2_bm_bist
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 60 BY 30 ;
  PIN A_DIN[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A_DIN[0]
END RM_IHPSG13_1P_512x64_c2_bm_bist

END LIBRARY
