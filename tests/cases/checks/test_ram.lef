VERSION 5.8 ;
MACRO test_ram
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10 BY 10 ;
END test_ram
END LIBRARY
