VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO dpc_lane
  FOREIGN dpc_lane 0 0 ;
  CLASS BLOCK ;
  SIZE 95.472 BY 48.87 ;
  PIN VDD
    USE POWER ;
  END VDD
  PIN VSS
    USE GROUND ;
  END VSS
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
  END clk
END dpc_lane

END LIBRARY
