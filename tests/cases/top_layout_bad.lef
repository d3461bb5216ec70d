VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO xtc_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 45.792 BY 112.860 ;
END xtc_tile

END LIBRARY
