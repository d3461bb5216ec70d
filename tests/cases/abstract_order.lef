VERSION 5.8 ;
MACRO case_block
  FOREIGN case_block 0 0 ;
  CLASS BLOCK ;
  SIZE 20.0 BY 10.0 ;
  PIN b
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT 0.0 2.0 0.2 2.2 ;
    END
  END b
  PIN a
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT 0.0 1.0 0.2 1.2 ;
    END
  END a
  PIN y
    DIRECTION OUTPUT ;
    PORT
      LAYER M5 ;
        RECT 19.8 5.0 20.0 5.2 ;
    END
  END y
  OBS
    LAYER M1 ;
      RECT 0.0 0.0 20.0 10.0 ;
  END
END case_block
END LIBRARY
