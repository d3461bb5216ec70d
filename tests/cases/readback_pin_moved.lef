VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO readback_block
  CLASS BLOCK ;
  FOREIGN readback_block 0 0 ;
  ORIGIN 0 0 ;
  SIZE 5 BY 5 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0.988 0 1.012 0.2 ;
    END
  END clk
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  1.988 0 2.012 0.2 ;
    END
  END data_in
  PIN enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  3.488 0 3.512 0.2 ;
    END
  END enable
  PIN data_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  2.488 4.8 2.512 5 ;
    END
  END data_out
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT  3.94 0.1 4.06 4.9 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT  4.44 0.1 4.56 4.9 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT  0 0 5 5 ;
  END
END readback_block

END LIBRARY
