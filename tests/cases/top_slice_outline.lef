VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO avc_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 116.964 BY 117.180 ;
END avc_slice
END LIBRARY
