VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO asi_corr
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN asi_corr 0 0 ;
  SIZE 1341.6 BY 1341.6 ;
END asi_corr

END LIBRARY
