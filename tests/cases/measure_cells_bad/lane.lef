VERSION 5.8 ;
MACRO rtmr_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 40 BY 120 ;
END rtmr_lane
END LIBRARY
