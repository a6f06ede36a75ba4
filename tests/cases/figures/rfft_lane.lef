VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO rfft_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 215 BY 100 ;
END rfft_lane

END LIBRARY
