# Written by make views (tools/views.mk) from the routed block; make release-views copies it into views/.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO montbard_ft
  FOREIGN montbard_ft 0 0 ;
  CLASS BLOCK ;
  SIZE 252.774 BY 168.48 ;
  PIN apb_paddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.432 0 66.456 0.084 ;
    END
  END apb_paddr[0]
  PIN apb_paddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.36 0 123.384 0.084 ;
    END
  END apb_paddr[10]
  PIN apb_paddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.264 0 123.288 0.084 ;
    END
  END apb_paddr[11]
  PIN apb_paddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.528 0 66.552 0.084 ;
    END
  END apb_paddr[1]
  PIN apb_paddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.168 0 123.192 0.084 ;
    END
  END apb_paddr[2]
  PIN apb_paddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.072 0 123.096 0.084 ;
    END
  END apb_paddr[3]
  PIN apb_paddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.4 0 122.424 0.084 ;
    END
  END apb_paddr[4]
  PIN apb_paddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.016 0 122.04 0.084 ;
    END
  END apb_paddr[5]
  PIN apb_paddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.976 0 123 0.084 ;
    END
  END apb_paddr[6]
  PIN apb_paddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.88 0 122.904 0.084 ;
    END
  END apb_paddr[7]
  PIN apb_paddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.784 0 122.808 0.084 ;
    END
  END apb_paddr[8]
  PIN apb_paddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.688 0 122.712 0.084 ;
    END
  END apb_paddr[9]
  PIN apb_pclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.64 0 116.664 0.084 ;
    END
  END apb_pclk
  PIN apb_penable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.944 0 118.968 0.084 ;
    END
  END apb_penable
  PIN apb_prdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.728 0 121.752 0.084 ;
    END
  END apb_prdata[0]
  PIN apb_prdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.592 0 122.616 0.084 ;
    END
  END apb_prdata[10]
  PIN apb_prdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.496 0 122.52 0.084 ;
    END
  END apb_prdata[11]
  PIN apb_prdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.304 0 122.328 0.084 ;
    END
  END apb_prdata[12]
  PIN apb_prdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.208 0 122.232 0.084 ;
    END
  END apb_prdata[13]
  PIN apb_prdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.112 0 122.136 0.084 ;
    END
  END apb_prdata[14]
  PIN apb_prdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.92 0 121.944 0.084 ;
    END
  END apb_prdata[15]
  PIN apb_prdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.48 0 120.504 0.084 ;
    END
  END apb_prdata[16]
  PIN apb_prdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.864 0 120.888 0.084 ;
    END
  END apb_prdata[17]
  PIN apb_prdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.576 0 120.6 0.084 ;
    END
  END apb_prdata[18]
  PIN apb_prdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.824 0 121.848 0.084 ;
    END
  END apb_prdata[19]
  PIN apb_prdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.632 0 121.656 0.084 ;
    END
  END apb_prdata[1]
  PIN apb_prdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.672 0 120.696 0.084 ;
    END
  END apb_prdata[20]
  PIN apb_prdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.152 0 121.176 0.084 ;
    END
  END apb_prdata[21]
  PIN apb_prdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.384 0 120.408 0.084 ;
    END
  END apb_prdata[22]
  PIN apb_prdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.056 0 121.08 0.084 ;
    END
  END apb_prdata[23]
  PIN apb_prdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.536 0 121.56 0.084 ;
    END
  END apb_prdata[24]
  PIN apb_prdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.44 0 121.464 0.084 ;
    END
  END apb_prdata[25]
  PIN apb_prdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.344 0 121.368 0.084 ;
    END
  END apb_prdata[26]
  PIN apb_prdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.248 0 121.272 0.084 ;
    END
  END apb_prdata[27]
  PIN apb_prdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.96 0 120.984 0.084 ;
    END
  END apb_prdata[28]
  PIN apb_prdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.768 0 120.792 0.084 ;
    END
  END apb_prdata[29]
  PIN apb_prdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.288 0 120.312 0.084 ;
    END
  END apb_prdata[2]
  PIN apb_prdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.192 0 120.216 0.084 ;
    END
  END apb_prdata[30]
  PIN apb_prdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.096 0 120.12 0.084 ;
    END
  END apb_prdata[31]
  PIN apb_prdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120 0 120.024 0.084 ;
    END
  END apb_prdata[3]
  PIN apb_prdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.904 0 119.928 0.084 ;
    END
  END apb_prdata[4]
  PIN apb_prdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.808 0 119.832 0.084 ;
    END
  END apb_prdata[5]
  PIN apb_prdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.712 0 119.736 0.084 ;
    END
  END apb_prdata[6]
  PIN apb_prdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.616 0 119.64 0.084 ;
    END
  END apb_prdata[7]
  PIN apb_prdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.52 0 119.544 0.084 ;
    END
  END apb_prdata[8]
  PIN apb_prdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.424 0 119.448 0.084 ;
    END
  END apb_prdata[9]
  PIN apb_pready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.232 0 119.256 0.084 ;
    END
  END apb_pready
  PIN apb_presetn
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.928 0 116.952 0.084 ;
    END
  END apb_presetn
  PIN apb_psel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.848 0 118.872 0.084 ;
    END
  END apb_psel
  PIN apb_pslverr
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.328 0 119.352 0.084 ;
    END
  END apb_pslverr
  PIN apb_pwdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.176 0 118.2 0.084 ;
    END
  END apb_pwdata[0]
  PIN apb_pwdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.136 0 119.16 0.084 ;
    END
  END apb_pwdata[10]
  PIN apb_pwdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.04 0 119.064 0.084 ;
    END
  END apb_pwdata[11]
  PIN apb_pwdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.752 0 118.776 0.084 ;
    END
  END apb_pwdata[12]
  PIN apb_pwdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.656 0 118.68 0.084 ;
    END
  END apb_pwdata[13]
  PIN apb_pwdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.56 0 118.584 0.084 ;
    END
  END apb_pwdata[14]
  PIN apb_pwdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.464 0 118.488 0.084 ;
    END
  END apb_pwdata[15]
  PIN apb_pwdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.368 0 118.392 0.084 ;
    END
  END apb_pwdata[16]
  PIN apb_pwdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.272 0 118.296 0.084 ;
    END
  END apb_pwdata[17]
  PIN apb_pwdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.08 0 118.104 0.084 ;
    END
  END apb_pwdata[18]
  PIN apb_pwdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.888 0 117.912 0.084 ;
    END
  END apb_pwdata[19]
  PIN apb_pwdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.984 0 118.008 0.084 ;
    END
  END apb_pwdata[1]
  PIN apb_pwdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.872 0 115.896 0.084 ;
    END
  END apb_pwdata[20]
  PIN apb_pwdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.832 0 116.856 0.084 ;
    END
  END apb_pwdata[21]
  PIN apb_pwdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.792 0 117.816 0.084 ;
    END
  END apb_pwdata[22]
  PIN apb_pwdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.336 0 114.36 0.084 ;
    END
  END apb_pwdata[23]
  PIN apb_pwdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.72 0 114.744 0.084 ;
    END
  END apb_pwdata[24]
  PIN apb_pwdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.24 0 114.264 0.084 ;
    END
  END apb_pwdata[25]
  PIN apb_pwdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.696 0 117.72 0.084 ;
    END
  END apb_pwdata[26]
  PIN apb_pwdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.048 0 114.072 0.084 ;
    END
  END apb_pwdata[27]
  PIN apb_pwdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.144 0 114.168 0.084 ;
    END
  END apb_pwdata[28]
  PIN apb_pwdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.6 0 117.624 0.084 ;
    END
  END apb_pwdata[29]
  PIN apb_pwdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.504 0 117.528 0.084 ;
    END
  END apb_pwdata[2]
  PIN apb_pwdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.736 0 116.76 0.084 ;
    END
  END apb_pwdata[30]
  PIN apb_pwdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.024 0 117.048 0.084 ;
    END
  END apb_pwdata[31]
  PIN apb_pwdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.12 0 117.144 0.084 ;
    END
  END apb_pwdata[3]
  PIN apb_pwdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.432 0 114.456 0.084 ;
    END
  END apb_pwdata[4]
  PIN apb_pwdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.952 0 113.976 0.084 ;
    END
  END apb_pwdata[5]
  PIN apb_pwdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.856 0 113.88 0.084 ;
    END
  END apb_pwdata[6]
  PIN apb_pwdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.624 0 114.648 0.084 ;
    END
  END apb_pwdata[7]
  PIN apb_pwdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.216 0 117.24 0.084 ;
    END
  END apb_pwdata[8]
  PIN apb_pwdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.312 0 117.336 0.084 ;
    END
  END apb_pwdata[9]
  PIN apb_pwrite
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.408 0 117.432 0.084 ;
    END
  END apb_pwrite
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.776 0 127.8 0.084 ;
    END
  END clk
  PIN req_key[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.048 0.084 54.072 ;
    END
  END req_key[0]
  PIN req_key[100]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.824 0.084 61.848 ;
    END
  END req_key[100]
  PIN req_key[101]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.904 0.084 59.928 ;
    END
  END req_key[101]
  PIN req_key[102]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.312 0.084 57.336 ;
    END
  END req_key[102]
  PIN req_key[103]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.896 0.084 52.92 ;
    END
  END req_key[103]
  PIN req_key[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.208 0.084 62.232 ;
    END
  END req_key[10]
  PIN req_key[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.728 0.084 61.752 ;
    END
  END req_key[11]
  PIN req_key[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.4 0.084 62.424 ;
    END
  END req_key[12]
  PIN req_key[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.304 0.084 62.328 ;
    END
  END req_key[13]
  PIN req_key[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.88 0.084 62.904 ;
    END
  END req_key[14]
  PIN req_key[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.168 0.084 63.192 ;
    END
  END req_key[15]
  PIN req_key[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.056 0.084 61.08 ;
    END
  END req_key[16]
  PIN req_key[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60 0.084 60.024 ;
    END
  END req_key[17]
  PIN req_key[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.976 0.084 63 ;
    END
  END req_key[18]
  PIN req_key[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.552 0.084 63.576 ;
    END
  END req_key[19]
  PIN req_key[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.952 0.084 53.976 ;
    END
  END req_key[1]
  PIN req_key[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.264 0.084 63.288 ;
    END
  END req_key[20]
  PIN req_key[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.36 0.084 63.384 ;
    END
  END req_key[21]
  PIN req_key[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.096 0.084 60.12 ;
    END
  END req_key[22]
  PIN req_key[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.808 0.084 59.832 ;
    END
  END req_key[23]
  PIN req_key[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.784 0.084 62.808 ;
    END
  END req_key[24]
  PIN req_key[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.688 0.084 62.712 ;
    END
  END req_key[25]
  PIN req_key[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.08 0.084 58.104 ;
    END
  END req_key[26]
  PIN req_key[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.112 0.084 62.136 ;
    END
  END req_key[27]
  PIN req_key[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.928 0.084 56.952 ;
    END
  END req_key[28]
  PIN req_key[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.872 0.084 55.896 ;
    END
  END req_key[29]
  PIN req_key[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.2 0.084 55.224 ;
    END
  END req_key[2]
  PIN req_key[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.68 0.084 55.704 ;
    END
  END req_key[30]
  PIN req_key[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.072 0.084 63.096 ;
    END
  END req_key[31]
  PIN req_key[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 37.728 0.084 37.752 ;
    END
  END req_key[32]
  PIN req_key[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 39.552 0.084 39.576 ;
    END
  END req_key[33]
  PIN req_key[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 40.224 0.084 40.248 ;
    END
  END req_key[34]
  PIN req_key[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 37.824 0.084 37.848 ;
    END
  END req_key[35]
  PIN req_key[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 37.056 0.084 37.08 ;
    END
  END req_key[36]
  PIN req_key[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 33.504 0.084 33.528 ;
    END
  END req_key[37]
  PIN req_key[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 32.448 0.084 32.472 ;
    END
  END req_key[38]
  PIN req_key[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 35.328 0.084 35.352 ;
    END
  END req_key[39]
  PIN req_key[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.584 0.084 55.608 ;
    END
  END req_key[3]
  PIN req_key[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 36 0.084 36.024 ;
    END
  END req_key[40]
  PIN req_key[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 36.768 0.084 36.792 ;
    END
  END req_key[41]
  PIN req_key[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 31.296 0.084 31.32 ;
    END
  END req_key[42]
  PIN req_key[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 31.68 0.084 31.704 ;
    END
  END req_key[43]
  PIN req_key[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 30.528 0.084 30.552 ;
    END
  END req_key[44]
  PIN req_key[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 28.992 0.084 29.016 ;
    END
  END req_key[45]
  PIN req_key[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 27.744 0.084 27.768 ;
    END
  END req_key[46]
  PIN req_key[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25.632 0.084 25.656 ;
    END
  END req_key[47]
  PIN req_key[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 20.352 0.084 20.376 ;
    END
  END req_key[48]
  PIN req_key[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 20.928 0.084 20.952 ;
    END
  END req_key[49]
  PIN req_key[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.776 0.084 55.8 ;
    END
  END req_key[4]
  PIN req_key[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 17.952 0.084 17.976 ;
    END
  END req_key[50]
  PIN req_key[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 19.488 0.084 19.512 ;
    END
  END req_key[51]
  PIN req_key[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 19.392 0.084 19.416 ;
    END
  END req_key[52]
  PIN req_key[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.976 0.084 15 ;
    END
  END req_key[53]
  PIN req_key[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 20.736 0.084 20.76 ;
    END
  END req_key[54]
  PIN req_key[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 21.696 0.084 21.72 ;
    END
  END req_key[55]
  PIN req_key[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.4 0.084 14.424 ;
    END
  END req_key[56]
  PIN req_key[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 16.608 0.084 16.632 ;
    END
  END req_key[57]
  PIN req_key[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 18.816 0.084 18.84 ;
    END
  END req_key[58]
  PIN req_key[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 15.072 0.084 15.096 ;
    END
  END req_key[59]
  PIN req_key[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.64 0.084 56.664 ;
    END
  END req_key[5]
  PIN req_key[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 15.552 0.084 15.576 ;
    END
  END req_key[60]
  PIN req_key[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 17.568 0.084 17.592 ;
    END
  END req_key[61]
  PIN req_key[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 19.872 0.084 19.896 ;
    END
  END req_key[62]
  PIN req_key[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 19.776 0.084 19.8 ;
    END
  END req_key[63]
  PIN req_key[64]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 40.128 0.084 40.152 ;
    END
  END req_key[64]
  PIN req_key[65]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 38.88 0.084 38.904 ;
    END
  END req_key[65]
  PIN req_key[66]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.088 0.084 41.112 ;
    END
  END req_key[66]
  PIN req_key[67]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.064 0.084 44.088 ;
    END
  END req_key[67]
  PIN req_key[68]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 46.56 0.084 46.584 ;
    END
  END req_key[68]
  PIN req_key[69]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.296 0.084 43.32 ;
    END
  END req_key[69]
  PIN req_key[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.712 0.084 59.736 ;
    END
  END req_key[6]
  PIN req_key[70]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.024 0.084 45.048 ;
    END
  END req_key[70]
  PIN req_key[71]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 47.904 0.084 47.928 ;
    END
  END req_key[71]
  PIN req_key[72]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42.528 0.084 42.552 ;
    END
  END req_key[72]
  PIN req_key[73]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 39.264 0.084 39.288 ;
    END
  END req_key[73]
  PIN req_key[74]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.16 0.084 44.184 ;
    END
  END req_key[74]
  PIN req_key[75]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 46.656 0.084 46.68 ;
    END
  END req_key[75]
  PIN req_key[76]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 39.168 0.084 39.192 ;
    END
  END req_key[76]
  PIN req_key[77]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 38.784 0.084 38.808 ;
    END
  END req_key[77]
  PIN req_key[78]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 38.688 0.084 38.712 ;
    END
  END req_key[78]
  PIN req_key[79]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 37.44 0.084 37.464 ;
    END
  END req_key[79]
  PIN req_key[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.696 0.084 57.72 ;
    END
  END req_key[7]
  PIN req_key[80]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42.144 0.084 42.168 ;
    END
  END req_key[80]
  PIN req_key[81]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 36.864 0.084 36.888 ;
    END
  END req_key[81]
  PIN req_key[82]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 39.36 0.084 39.384 ;
    END
  END req_key[82]
  PIN req_key[83]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 40.704 0.084 40.728 ;
    END
  END req_key[83]
  PIN req_key[84]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 46.848 0.084 46.872 ;
    END
  END req_key[84]
  PIN req_key[85]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 47.52 0.084 47.544 ;
    END
  END req_key[85]
  PIN req_key[86]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.888 0.084 45.912 ;
    END
  END req_key[86]
  PIN req_key[87]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.312 0.084 45.336 ;
    END
  END req_key[87]
  PIN req_key[88]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 40.512 0.084 40.536 ;
    END
  END req_key[88]
  PIN req_key[89]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 40.608 0.084 40.632 ;
    END
  END req_key[89]
  PIN req_key[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.592 0.084 62.616 ;
    END
  END req_key[8]
  PIN req_key[90]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 37.248 0.084 37.272 ;
    END
  END req_key[90]
  PIN req_key[91]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 37.152 0.084 37.176 ;
    END
  END req_key[91]
  PIN req_key[92]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.448 0.084 44.472 ;
    END
  END req_key[92]
  PIN req_key[93]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.6 0.084 45.624 ;
    END
  END req_key[93]
  PIN req_key[94]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.792 0.084 45.816 ;
    END
  END req_key[94]
  PIN req_key[95]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 46.272 0.084 46.296 ;
    END
  END req_key[95]
  PIN req_key[96]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.752 0.084 58.776 ;
    END
  END req_key[96]
  PIN req_key[97]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.56 0.084 58.584 ;
    END
  END req_key[97]
  PIN req_key[98]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.456 0.084 63.48 ;
    END
  END req_key[98]
  PIN req_key[99]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.496 0.084 62.52 ;
    END
  END req_key[99]
  PIN req_key[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.576 0.084 60.6 ;
    END
  END req_key[9]
  PIN req_learn
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.376 0.084 53.4 ;
    END
  END req_learn
  PIN req_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.84 0.084 51.864 ;
    END
  END req_ready
  PIN req_tag[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.112 0.084 14.136 ;
    END
  END req_tag[0]
  PIN req_tag[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 15.936 0.084 15.96 ;
    END
  END req_tag[10]
  PIN req_tag[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 20.544 0.084 20.568 ;
    END
  END req_tag[11]
  PIN req_tag[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.592 0.084 14.616 ;
    END
  END req_tag[12]
  PIN req_tag[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 19.584 0.084 19.608 ;
    END
  END req_tag[13]
  PIN req_tag[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.688 0.084 14.712 ;
    END
  END req_tag[14]
  PIN req_tag[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.88 0.084 14.904 ;
    END
  END req_tag[15]
  PIN req_tag[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 13.92 0.084 13.944 ;
    END
  END req_tag[1]
  PIN req_tag[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.496 0.084 14.52 ;
    END
  END req_tag[2]
  PIN req_tag[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 20.832 0.084 20.856 ;
    END
  END req_tag[3]
  PIN req_tag[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.016 0.084 14.04 ;
    END
  END req_tag[4]
  PIN req_tag[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 17.472 0.084 17.496 ;
    END
  END req_tag[5]
  PIN req_tag[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.208 0.084 14.232 ;
    END
  END req_tag[6]
  PIN req_tag[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 19.296 0.084 19.32 ;
    END
  END req_tag[7]
  PIN req_tag[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.784 0.084 14.808 ;
    END
  END req_tag[8]
  PIN req_tag[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.304 0.084 14.328 ;
    END
  END req_tag[9]
  PIN req_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.608 0.084 52.632 ;
    END
  END req_valid
  PIN rsp_full
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.69 55.872 252.774 55.896 ;
    END
  END rsp_full
  PIN rsp_hit
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.69 56.832 252.774 56.856 ;
    END
  END rsp_hit
  PIN rsp_index[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.69 60.096 252.774 60.12 ;
    END
  END rsp_index[0]
  PIN rsp_index[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.69 59.904 252.774 59.928 ;
    END
  END rsp_index[10]
  PIN rsp_index[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.69 60.192 252.774 60.216 ;
    END
  END rsp_index[11]
  PIN rsp_index[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.69 60 252.774 60.024 ;
    END
  END rsp_index[1]
  PIN rsp_index[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.69 59.808 252.774 59.832 ;
    END
  END rsp_index[2]
  PIN rsp_index[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.69 58.56 252.774 58.584 ;
    END
  END rsp_index[3]
  PIN rsp_index[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.69 58.656 252.774 58.68 ;
    END
  END rsp_index[4]
  PIN rsp_index[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.69 58.944 252.774 58.968 ;
    END
  END rsp_index[5]
  PIN rsp_index[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.69 58.752 252.774 58.776 ;
    END
  END rsp_index[6]
  PIN rsp_index[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.69 59.712 252.774 59.736 ;
    END
  END rsp_index[7]
  PIN rsp_index[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.69 58.464 252.774 58.488 ;
    END
  END rsp_index[8]
  PIN rsp_index[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.69 59.616 252.774 59.64 ;
    END
  END rsp_index[9]
  PIN rsp_learned
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.69 57.984 252.774 58.008 ;
    END
  END rsp_learned
  PIN rsp_tag[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.69 13.248 252.774 13.272 ;
    END
  END rsp_tag[0]
  PIN rsp_tag[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.69 15.072 252.774 15.096 ;
    END
  END rsp_tag[10]
  PIN rsp_tag[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.69 20.064 252.774 20.088 ;
    END
  END rsp_tag[11]
  PIN rsp_tag[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.69 13.44 252.774 13.464 ;
    END
  END rsp_tag[12]
  PIN rsp_tag[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.69 19.296 252.774 19.32 ;
    END
  END rsp_tag[13]
  PIN rsp_tag[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.69 13.344 252.774 13.368 ;
    END
  END rsp_tag[14]
  PIN rsp_tag[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.69 14.112 252.774 14.136 ;
    END
  END rsp_tag[15]
  PIN rsp_tag[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.69 13.728 252.774 13.752 ;
    END
  END rsp_tag[1]
  PIN rsp_tag[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.69 13.92 252.774 13.944 ;
    END
  END rsp_tag[2]
  PIN rsp_tag[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.69 20.16 252.774 20.184 ;
    END
  END rsp_tag[3]
  PIN rsp_tag[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.69 13.632 252.774 13.656 ;
    END
  END rsp_tag[4]
  PIN rsp_tag[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.69 17.472 252.774 17.496 ;
    END
  END rsp_tag[5]
  PIN rsp_tag[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.69 14.016 252.774 14.04 ;
    END
  END rsp_tag[6]
  PIN rsp_tag[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.69 18.912 252.774 18.936 ;
    END
  END rsp_tag[7]
  PIN rsp_tag[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.69 13.824 252.774 13.848 ;
    END
  END rsp_tag[8]
  PIN rsp_tag[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.69 13.536 252.774 13.56 ;
    END
  END rsp_tag[9]
  PIN rsp_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.69 56.64 252.774 56.664 ;
    END
  END rsp_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.872 0 127.896 0.084 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  134.4 0 134.424 0.084 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.408 0 141.432 0.084 ;
    END
  END scan_in[0]
  PIN scan_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.504 0 141.528 0.084 ;
    END
  END scan_in[10]
  PIN scan_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.6 0 141.624 0.084 ;
    END
  END scan_in[11]
  PIN scan_in[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.696 0 141.72 0.084 ;
    END
  END scan_in[12]
  PIN scan_in[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.792 0 141.816 0.084 ;
    END
  END scan_in[13]
  PIN scan_in[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.888 0 141.912 0.084 ;
    END
  END scan_in[14]
  PIN scan_in[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.984 0 142.008 0.084 ;
    END
  END scan_in[15]
  PIN scan_in[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.08 0 142.104 0.084 ;
    END
  END scan_in[16]
  PIN scan_in[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.176 0 142.2 0.084 ;
    END
  END scan_in[17]
  PIN scan_in[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.272 0 142.296 0.084 ;
    END
  END scan_in[18]
  PIN scan_in[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.368 0 142.392 0.084 ;
    END
  END scan_in[19]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.464 0 142.488 0.084 ;
    END
  END scan_in[1]
  PIN scan_in[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.56 0 142.584 0.084 ;
    END
  END scan_in[20]
  PIN scan_in[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.656 0 142.68 0.084 ;
    END
  END scan_in[21]
  PIN scan_in[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.752 0 142.776 0.084 ;
    END
  END scan_in[22]
  PIN scan_in[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  198.144 0 198.168 0.084 ;
    END
  END scan_in[23]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  198.24 0 198.264 0.084 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  198.336 0 198.36 0.084 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  198.432 0 198.456 0.084 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  198.528 0 198.552 0.084 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  198.624 0 198.648 0.084 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  198.72 0 198.744 0.084 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  201.216 0 201.24 0.084 ;
    END
  END scan_in[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  201.312 0 201.336 0.084 ;
    END
  END scan_in[9]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  147.936 0 147.96 0.084 ;
    END
  END scan_out[0]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  148.032 0 148.056 0.084 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  148.224 0 148.248 0.084 ;
    END
  END scan_out[11]
  PIN scan_out[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  148.512 0 148.536 0.084 ;
    END
  END scan_out[12]
  PIN scan_out[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  148.704 0 148.728 0.084 ;
    END
  END scan_out[13]
  PIN scan_out[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  148.896 0 148.92 0.084 ;
    END
  END scan_out[14]
  PIN scan_out[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  149.184 0 149.208 0.084 ;
    END
  END scan_out[15]
  PIN scan_out[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  149.472 0 149.496 0.084 ;
    END
  END scan_out[16]
  PIN scan_out[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  149.664 0 149.688 0.084 ;
    END
  END scan_out[17]
  PIN scan_out[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  149.856 0 149.88 0.084 ;
    END
  END scan_out[18]
  PIN scan_out[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  150.048 0 150.072 0.084 ;
    END
  END scan_out[19]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  150.336 0 150.36 0.084 ;
    END
  END scan_out[1]
  PIN scan_out[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  150.624 0 150.648 0.084 ;
    END
  END scan_out[20]
  PIN scan_out[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  150.816 0 150.84 0.084 ;
    END
  END scan_out[21]
  PIN scan_out[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  151.008 0 151.032 0.084 ;
    END
  END scan_out[22]
  PIN scan_out[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  151.296 0 151.32 0.084 ;
    END
  END scan_out[23]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  151.488 0 151.512 0.084 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  151.68 0 151.704 0.084 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  151.968 0 151.992 0.084 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  152.16 0 152.184 0.084 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  152.544 0 152.568 0.084 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  152.832 0 152.856 0.084 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  152.928 0 152.952 0.084 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  153.12 0 153.144 0.084 ;
    END
  END scan_out[9]
  PIN tap_tck
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.408 0 129.432 0.084 ;
    END
  END tap_tck
  PIN tap_tdi
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.504 0 129.528 0.084 ;
    END
  END tap_tdi
  PIN tap_tdo
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.6 0 129.624 0.084 ;
    END
  END tap_tdo
  PIN tap_tdo_en
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.696 0 129.72 0.084 ;
    END
  END tap_tdo_en
  PIN tap_tms
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.792 0 129.816 0.084 ;
    END
  END tap_tms
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.888 0 129.912 0.084 ;
    END
  END test_mode
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  240.618 1.071 242.618 168.08 ;
        RECT  232.618 1.071 234.618 168.08 ;
        RECT  224.618 1.071 226.618 168.08 ;
        RECT  216.618 1.071 218.618 168.08 ;
        RECT  208.618 1.071 210.618 168.08 ;
        RECT  200.618 1.071 202.618 168.08 ;
        RECT  192.618 1.071 194.618 168.08 ;
        RECT  184.618 1.071 186.618 168.08 ;
        RECT  176.618 1.071 178.618 168.08 ;
        RECT  168.618 1.071 170.618 168.08 ;
        RECT  160.618 1.071 162.618 168.08 ;
        RECT  152.618 1.071 154.618 168.08 ;
        RECT  144.618 1.071 146.618 168.08 ;
        RECT  136.618 1.071 138.618 168.08 ;
        RECT  128.618 1.071 130.618 168.08 ;
        RECT  120.618 1.071 122.618 168.08 ;
        RECT  112.618 1.071 114.618 168.08 ;
        RECT  104.618 1.071 106.618 168.08 ;
        RECT  96.618 1.071 98.618 168.08 ;
        RECT  88.618 1.071 90.618 168.08 ;
        RECT  80.618 1.071 82.618 168.08 ;
        RECT  72.618 1.071 74.618 168.08 ;
        RECT  64.618 1.071 66.618 168.08 ;
        RECT  56.618 1.071 58.618 168.08 ;
        RECT  48.618 1.071 50.618 168.08 ;
        RECT  40.618 1.071 42.618 168.08 ;
        RECT  32.618 1.071 34.618 168.08 ;
        RECT  24.618 1.071 26.618 168.08 ;
        RECT  16.618 1.071 18.618 168.08 ;
        RECT  8.618 1.071 10.618 168.08 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  244.618 1.071 246.618 167.409 ;
        RECT  236.618 1.071 238.618 167.409 ;
        RECT  228.618 1.071 230.618 167.409 ;
        RECT  220.618 1.071 222.618 167.409 ;
        RECT  212.618 1.071 214.618 167.409 ;
        RECT  204.618 1.071 206.618 167.409 ;
        RECT  196.618 1.071 198.618 167.409 ;
        RECT  188.618 1.071 190.618 167.409 ;
        RECT  180.618 1.071 182.618 167.409 ;
        RECT  172.618 1.071 174.618 167.409 ;
        RECT  164.618 1.071 166.618 167.409 ;
        RECT  156.618 1.071 158.618 167.409 ;
        RECT  148.618 1.071 150.618 167.409 ;
        RECT  140.618 1.071 142.618 167.409 ;
        RECT  132.618 1.071 134.618 167.409 ;
        RECT  124.618 1.071 126.618 167.409 ;
        RECT  116.618 1.071 118.618 167.409 ;
        RECT  108.618 1.071 110.618 167.409 ;
        RECT  100.618 1.071 102.618 167.409 ;
        RECT  92.618 1.071 94.618 167.409 ;
        RECT  84.618 1.071 86.618 167.409 ;
        RECT  76.618 1.071 78.618 167.409 ;
        RECT  68.618 1.071 70.618 167.409 ;
        RECT  60.618 1.071 62.618 167.409 ;
        RECT  52.618 1.071 54.618 167.409 ;
        RECT  44.618 1.071 46.618 167.409 ;
        RECT  36.618 1.071 38.618 167.409 ;
        RECT  28.618 1.071 30.618 167.409 ;
        RECT  20.618 1.071 22.618 167.409 ;
        RECT  12.618 1.071 14.618 167.409 ;
        RECT  4.618 1.071 6.618 167.409 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
     RECT  0 0 252.774 168.48 ;
    LAYER LVTP ;
     RECT  0 0 252.774 168.48 ;
    LAYER RVTN ;
     RECT  0 0 252.774 168.48 ;
    LAYER RVTP ;
     RECT  0 0 252.774 168.48 ;
    LAYER SLVTN ;
     RECT  0 0 252.774 168.48 ;
    LAYER SLVTP ;
     RECT  0 0 252.774 168.48 ;
    LAYER M1 ;
     RECT  0 0 252.774 168.48 ;
    LAYER M2 ;
     RECT  0 0 252.774 168.48 ;
    LAYER M3 ;
     RECT  0 0 252.774 168.48 ;
    LAYER M4 ;
     RECT  0 0 252.774 168.48 ;
    LAYER M5 ;
     RECT  0 0 252.774 168.48 ;
    LAYER M6 ;
     RECT  0 0 252.774 168.48 ;
    LAYER M7 ;
     RECT  0.0 0.0 19.855 168.48 ;
     RECT  29.217 0.0 53.075 168.48 ;
     RECT  62.437 0.0 69.795 168.48 ;
     RECT  79.157 0.0 103.015 168.48 ;
     RECT  112.377 0.0 119.735 168.48 ;
     RECT  129.097 0.0 152.955 168.48 ;
     RECT  162.317 0.0 169.675 168.48 ;
     RECT  179.037 0.0 202.895 168.48 ;
     RECT  212.257 0.0 219.615 168.48 ;
     RECT  228.977 0.0 252.774 168.48 ;
    LAYER M8 ;
     RECT  0 0 252.774 168.48 ;
    LAYER M9 ;
     RECT  0 0 252.774 168.48 ;
  END
END montbard_ft
END LIBRARY
