VERSION 5.8 ;
MACRO scan_column
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 30 ;
END scan_column
END LIBRARY
