VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO jihlava_nfc
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 10 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 9.9 0 10.1 0.2 ;
    END
  END clk_core
  PIN codec_rx_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 19.8 4 20 4.2 ;
    END
  END codec_rx_data[0]
  PIN codec_rx_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 19.8 5 20 5.2 ;
    END
  END codec_rx_data[1]
  PIN codec_tx_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 19.8 6 20 6.2 ;
    END
  END codec_tx_data[0]
  PIN codec_tx_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 19.8 7 20 7.2 ;
    END
  END codec_tx_data[1]
  PIN codec_flush
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 19.8 8 20 8.2 ;
    END
  END codec_flush
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 2 0 4 10 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT 6 0 8 10 ;
    END
  END VSS
END jihlava_nfc

END LIBRARY
