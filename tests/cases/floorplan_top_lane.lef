VERSION 5.8 ;
MACRO rcmc_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 800 BY 300 ;
END rcmc_lane
END LIBRARY
