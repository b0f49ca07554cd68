VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO tunja_sc
  CLASS BLOCK ;
  SIZE 20 BY 20 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 9.9 19.9 10.1 20 ;
    END
  END clk
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 14.9 19.9 15.1 20 ;
    END
  END rst_n
  PIN dram_rd_rsp_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.9 0 5.1 0.1 ;
    END
  END dram_rd_rsp_data[0]
  PIN dram_rd_rsp_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 6.9 0 7.1 0.1 ;
    END
  END dram_rd_rsp_data[1]
  PIN dram_wr_req_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 11.9 19.9 12.1 20 ;
    END
  END dram_wr_req_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 2 1 3.6 19 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT 8 1 9.6 19 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 20 20 ;
    LAYER M2 ;
      RECT 0 0 20 20 ;
    LAYER M3 ;
      RECT 0 0 20 20 ;
    LAYER M4 ;
      RECT 0 0 20 20 ;
    LAYER M5 ;
      RECT 0 0 20 20 ;
    LAYER M7 ;
      RECT 0 0 20 20 ;
    LAYER M8 ;
      RECT 0 0 20 20 ;
    LAYER M9 ;
      RECT 0 0 20 20 ;
  END
END tunja_sc

END LIBRARY
