VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MANUFACTURINGGRID 0.001 ;

SITE channel_case_site
  CLASS CORE ;
  SYMMETRY Y ;
  SIZE 1 BY 10 ;
END channel_case_site

MACRO channel_case_partition
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 60 BY 50 ;
END channel_case_partition

MACRO channel_case_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 100 ;
END channel_case_bank

END LIBRARY
