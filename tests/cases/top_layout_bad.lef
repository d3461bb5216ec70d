VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO xtc_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 45.792 BY 112.860 ;
  PIN clk
    DIRECTION INPUT ;
  END clk
  PIN scan_in[0]
    DIRECTION INPUT ;
  END scan_in[0]
END xtc_tile

END LIBRARY
