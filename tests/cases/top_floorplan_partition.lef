VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO evb_beam
  CLASS BLOCK ;
  FOREIGN evb_beam 0 0 ;
  SIZE 1340.16 BY 680.4 ;
  PIN det_valid[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1299.90 679.68 1300.10 680.4 ;
    END
  END det_valid[0]
  PIN det_valid[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1302.48 679.68 1302.68 680.4 ;
    END
  END det_valid[1]
  PIN det_valid[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1305.06 679.68 1305.26 680.4 ;
    END
  END det_valid[2]
  PIN det_valid[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1307.64 679.68 1307.84 680.4 ;
    END
  END det_valid[3]
  PIN det_valid[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1310.22 679.68 1310.42 680.4 ;
    END
  END det_valid[4]
  PIN det_valid[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1312.80 679.68 1313.00 680.4 ;
    END
  END det_valid[5]
  PIN det_valid[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1315.38 679.68 1315.58 680.4 ;
    END
  END det_valid[6]
  PIN det_valid[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1317.96 679.68 1318.16 680.4 ;
    END
  END det_valid[7]
  PIN rec_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1199.90 0 1200.10 0.72 ;
    END
  END rec_valid
  PIN rec_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1202.70 0 1202.90 0.72 ;
    END
  END rec_data[0]
  PIN rec_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1205.50 0 1205.70 0.72 ;
    END
  END rec_ready
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  100.0 0 110.0 680.4 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  120.0 0 130.0 680.4 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 1340.16 680.4 ;
    LAYER Metal2 ;
     RECT  0 0 1340.16 680.4 ;
    LAYER Metal3 ;
     RECT  0 0 1340.16 680.4 ;
    LAYER Metal4 ;
     RECT  0 0 1340.16 680.4 ;
    LAYER Metal5 ;
     RECT  0 0 1340.16 680.4 ;
    LAYER TopMetal1 ;
     RECT  0 0 1340.16 680.4 ;
  END
END evb_beam

END LIBRARY
