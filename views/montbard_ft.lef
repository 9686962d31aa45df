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
  SIZE 252.72 BY 168.48 ;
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
        RECT  120.192 0 120.216 0.084 ;
    END
  END apb_paddr[10]
  PIN apb_paddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.096 0 120.12 0.084 ;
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
        RECT  123.264 0 123.288 0.084 ;
    END
  END apb_paddr[2]
  PIN apb_paddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.168 0 123.192 0.084 ;
    END
  END apb_paddr[3]
  PIN apb_paddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.072 0 123.096 0.084 ;
    END
  END apb_paddr[4]
  PIN apb_paddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.976 0 123 0.084 ;
    END
  END apb_paddr[5]
  PIN apb_paddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.88 0 122.904 0.084 ;
    END
  END apb_paddr[6]
  PIN apb_paddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.784 0 122.808 0.084 ;
    END
  END apb_paddr[7]
  PIN apb_paddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.688 0 122.712 0.084 ;
    END
  END apb_paddr[8]
  PIN apb_paddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.592 0 122.616 0.084 ;
    END
  END apb_paddr[9]
  PIN apb_pclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.312 0 117.336 0.084 ;
    END
  END apb_pclk
  PIN apb_penable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.208 0 122.232 0.084 ;
    END
  END apb_penable
  PIN apb_prdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.496 0 122.52 0.084 ;
    END
  END apb_prdata[0]
  PIN apb_prdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.4 0 122.424 0.084 ;
    END
  END apb_prdata[10]
  PIN apb_prdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.304 0 122.328 0.084 ;
    END
  END apb_prdata[11]
  PIN apb_prdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.112 0 122.136 0.084 ;
    END
  END apb_prdata[12]
  PIN apb_prdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.016 0 122.04 0.084 ;
    END
  END apb_prdata[13]
  PIN apb_prdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.92 0 121.944 0.084 ;
    END
  END apb_prdata[14]
  PIN apb_prdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.824 0 121.848 0.084 ;
    END
  END apb_prdata[15]
  PIN apb_prdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.728 0 121.752 0.084 ;
    END
  END apb_prdata[16]
  PIN apb_prdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.632 0 121.656 0.084 ;
    END
  END apb_prdata[17]
  PIN apb_prdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.536 0 121.56 0.084 ;
    END
  END apb_prdata[18]
  PIN apb_prdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.44 0 121.464 0.084 ;
    END
  END apb_prdata[19]
  PIN apb_prdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.344 0 121.368 0.084 ;
    END
  END apb_prdata[1]
  PIN apb_prdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.248 0 121.272 0.084 ;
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
        RECT  121.056 0 121.08 0.084 ;
    END
  END apb_prdata[22]
  PIN apb_prdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.96 0 120.984 0.084 ;
    END
  END apb_prdata[23]
  PIN apb_prdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.864 0 120.888 0.084 ;
    END
  END apb_prdata[24]
  PIN apb_prdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.768 0 120.792 0.084 ;
    END
  END apb_prdata[25]
  PIN apb_prdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.672 0 120.696 0.084 ;
    END
  END apb_prdata[26]
  PIN apb_prdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.576 0 120.6 0.084 ;
    END
  END apb_prdata[27]
  PIN apb_prdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.48 0 120.504 0.084 ;
    END
  END apb_prdata[28]
  PIN apb_prdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.384 0 120.408 0.084 ;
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
        RECT  120 0 120.024 0.084 ;
    END
  END apb_prdata[30]
  PIN apb_prdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.904 0 119.928 0.084 ;
    END
  END apb_prdata[31]
  PIN apb_prdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.808 0 119.832 0.084 ;
    END
  END apb_prdata[3]
  PIN apb_prdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.712 0 119.736 0.084 ;
    END
  END apb_prdata[4]
  PIN apb_prdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.616 0 119.64 0.084 ;
    END
  END apb_prdata[5]
  PIN apb_prdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.52 0 119.544 0.084 ;
    END
  END apb_prdata[6]
  PIN apb_prdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.424 0 119.448 0.084 ;
    END
  END apb_prdata[7]
  PIN apb_prdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.328 0 119.352 0.084 ;
    END
  END apb_prdata[8]
  PIN apb_prdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.232 0 119.256 0.084 ;
    END
  END apb_prdata[9]
  PIN apb_pready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.136 0 119.16 0.084 ;
    END
  END apb_pready
  PIN apb_presetn
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.04 0 119.064 0.084 ;
    END
  END apb_presetn
  PIN apb_psel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.944 0 118.968 0.084 ;
    END
  END apb_psel
  PIN apb_pslverr
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.848 0 118.872 0.084 ;
    END
  END apb_pslverr
  PIN apb_pwdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.752 0 118.776 0.084 ;
    END
  END apb_pwdata[0]
  PIN apb_pwdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.368 0 118.392 0.084 ;
    END
  END apb_pwdata[10]
  PIN apb_pwdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.656 0 118.68 0.084 ;
    END
  END apb_pwdata[11]
  PIN apb_pwdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.56 0 118.584 0.084 ;
    END
  END apb_pwdata[12]
  PIN apb_pwdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.464 0 118.488 0.084 ;
    END
  END apb_pwdata[13]
  PIN apb_pwdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.792 0 117.816 0.084 ;
    END
  END apb_pwdata[14]
  PIN apb_pwdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.272 0 118.296 0.084 ;
    END
  END apb_pwdata[15]
  PIN apb_pwdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.176 0 118.2 0.084 ;
    END
  END apb_pwdata[16]
  PIN apb_pwdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.08 0 118.104 0.084 ;
    END
  END apb_pwdata[17]
  PIN apb_pwdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.984 0 118.008 0.084 ;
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
        RECT  117.696 0 117.72 0.084 ;
    END
  END apb_pwdata[1]
  PIN apb_pwdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.6 0 117.624 0.084 ;
    END
  END apb_pwdata[20]
  PIN apb_pwdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.504 0 117.528 0.084 ;
    END
  END apb_pwdata[21]
  PIN apb_pwdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.408 0 117.432 0.084 ;
    END
  END apb_pwdata[22]
  PIN apb_pwdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.216 0 117.24 0.084 ;
    END
  END apb_pwdata[23]
  PIN apb_pwdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.12 0 117.144 0.084 ;
    END
  END apb_pwdata[24]
  PIN apb_pwdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.024 0 117.048 0.084 ;
    END
  END apb_pwdata[25]
  PIN apb_pwdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.928 0 116.952 0.084 ;
    END
  END apb_pwdata[26]
  PIN apb_pwdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.832 0 116.856 0.084 ;
    END
  END apb_pwdata[27]
  PIN apb_pwdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.736 0 116.76 0.084 ;
    END
  END apb_pwdata[28]
  PIN apb_pwdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.64 0 116.664 0.084 ;
    END
  END apb_pwdata[29]
  PIN apb_pwdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.544 0 116.568 0.084 ;
    END
  END apb_pwdata[2]
  PIN apb_pwdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.448 0 116.472 0.084 ;
    END
  END apb_pwdata[30]
  PIN apb_pwdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.352 0 116.376 0.084 ;
    END
  END apb_pwdata[31]
  PIN apb_pwdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.256 0 116.28 0.084 ;
    END
  END apb_pwdata[3]
  PIN apb_pwdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.16 0 116.184 0.084 ;
    END
  END apb_pwdata[4]
  PIN apb_pwdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.064 0 116.088 0.084 ;
    END
  END apb_pwdata[5]
  PIN apb_pwdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.968 0 115.992 0.084 ;
    END
  END apb_pwdata[6]
  PIN apb_pwdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.872 0 115.896 0.084 ;
    END
  END apb_pwdata[7]
  PIN apb_pwdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.776 0 115.8 0.084 ;
    END
  END apb_pwdata[8]
  PIN apb_pwdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.68 0 115.704 0.084 ;
    END
  END apb_pwdata[9]
  PIN apb_pwrite
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.584 0 115.608 0.084 ;
    END
  END apb_pwrite
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.68 0 127.704 0.084 ;
    END
  END clk
  PIN req_key[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.832 0.084 68.856 ;
    END
  END req_key[0]
  PIN req_key[100]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.16 0.084 56.184 ;
    END
  END req_key[100]
  PIN req_key[101]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.176 0.084 58.2 ;
    END
  END req_key[101]
  PIN req_key[102]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.6 0.084 57.624 ;
    END
  END req_key[102]
  PIN req_key[103]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.136 0.084 59.16 ;
    END
  END req_key[103]
  PIN req_key[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.696 0.084 69.72 ;
    END
  END req_key[10]
  PIN req_key[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.984 0.084 70.008 ;
    END
  END req_key[11]
  PIN req_key[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.808 0.084 71.832 ;
    END
  END req_key[12]
  PIN req_key[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.712 0.084 71.736 ;
    END
  END req_key[13]
  PIN req_key[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.288 0.084 72.312 ;
    END
  END req_key[14]
  PIN req_key[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.768 0.084 72.792 ;
    END
  END req_key[15]
  PIN req_key[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.728 0.084 73.752 ;
    END
  END req_key[16]
  PIN req_key[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.824 0.084 73.848 ;
    END
  END req_key[17]
  PIN req_key[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.496 0.084 74.52 ;
    END
  END req_key[18]
  PIN req_key[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.4 0.084 74.424 ;
    END
  END req_key[19]
  PIN req_key[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.944 0.084 70.968 ;
    END
  END req_key[1]
  PIN req_key[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.616 0.084 71.64 ;
    END
  END req_key[20]
  PIN req_key[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.304 0.084 74.328 ;
    END
  END req_key[21]
  PIN req_key[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.632 0.084 73.656 ;
    END
  END req_key[22]
  PIN req_key[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.152 0.084 73.176 ;
    END
  END req_key[23]
  PIN req_key[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.464 0.084 70.488 ;
    END
  END req_key[24]
  PIN req_key[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.888 0.084 69.912 ;
    END
  END req_key[25]
  PIN req_key[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 64.704 0.084 64.728 ;
    END
  END req_key[26]
  PIN req_key[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.688 0.084 62.712 ;
    END
  END req_key[27]
  PIN req_key[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 66.144 0.084 66.168 ;
    END
  END req_key[28]
  PIN req_key[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.936 0.084 63.96 ;
    END
  END req_key[29]
  PIN req_key[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.016 0.084 74.04 ;
    END
  END req_key[2]
  PIN req_key[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 65.664 0.084 65.688 ;
    END
  END req_key[30]
  PIN req_key[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 64.032 0.084 64.056 ;
    END
  END req_key[31]
  PIN req_key[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.232 0.084 59.256 ;
    END
  END req_key[32]
  PIN req_key[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.368 0.084 58.392 ;
    END
  END req_key[33]
  PIN req_key[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.408 0.084 57.432 ;
    END
  END req_key[34]
  PIN req_key[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.64 0.084 56.664 ;
    END
  END req_key[35]
  PIN req_key[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.68 0.084 55.704 ;
    END
  END req_key[36]
  PIN req_key[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.2 0.084 55.224 ;
    END
  END req_key[37]
  PIN req_key[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.584 0.084 55.608 ;
    END
  END req_key[38]
  PIN req_key[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.048 0.084 54.072 ;
    END
  END req_key[39]
  PIN req_key[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.112 0.084 74.136 ;
    END
  END req_key[3]
  PIN req_key[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.416 0.084 52.44 ;
    END
  END req_key[40]
  PIN req_key[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.264 0.084 51.288 ;
    END
  END req_key[41]
  PIN req_key[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.208 0.084 50.232 ;
    END
  END req_key[42]
  PIN req_key[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.248 0.084 49.272 ;
    END
  END req_key[43]
  PIN req_key[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.768 0.084 48.792 ;
    END
  END req_key[44]
  PIN req_key[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.192 0.084 48.216 ;
    END
  END req_key[45]
  PIN req_key[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 47.712 0.084 47.736 ;
    END
  END req_key[46]
  PIN req_key[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 46.944 0.084 46.968 ;
    END
  END req_key[47]
  PIN req_key[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.6 0.084 45.624 ;
    END
  END req_key[48]
  PIN req_key[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.736 0.084 44.76 ;
    END
  END req_key[49]
  PIN req_key[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.92 0.084 73.944 ;
    END
  END req_key[4]
  PIN req_key[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.776 0.084 43.8 ;
    END
  END req_key[50]
  PIN req_key[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.008 0.084 43.032 ;
    END
  END req_key[51]
  PIN req_key[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42.24 0.084 42.264 ;
    END
  END req_key[52]
  PIN req_key[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.568 0.084 41.592 ;
    END
  END req_key[53]
  PIN req_key[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 40.704 0.084 40.728 ;
    END
  END req_key[54]
  PIN req_key[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 39.84 0.084 39.864 ;
    END
  END req_key[55]
  PIN req_key[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 39.168 0.084 39.192 ;
    END
  END req_key[56]
  PIN req_key[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 39.936 0.084 39.96 ;
    END
  END req_key[57]
  PIN req_key[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42.528 0.084 42.552 ;
    END
  END req_key[58]
  PIN req_key[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42.432 0.084 42.456 ;
    END
  END req_key[59]
  PIN req_key[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.208 0.084 74.232 ;
    END
  END req_key[5]
  PIN req_key[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 36.288 0.084 36.312 ;
    END
  END req_key[60]
  PIN req_key[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 35.52 0.084 35.544 ;
    END
  END req_key[61]
  PIN req_key[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 36.96 0.084 36.984 ;
    END
  END req_key[62]
  PIN req_key[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 37.92 0.084 37.944 ;
    END
  END req_key[63]
  PIN req_key[64]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 33.12 0.084 33.144 ;
    END
  END req_key[64]
  PIN req_key[65]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 31.296 0.084 31.32 ;
    END
  END req_key[65]
  PIN req_key[66]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 29.856 0.084 29.88 ;
    END
  END req_key[66]
  PIN req_key[67]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 30.048 0.084 30.072 ;
    END
  END req_key[67]
  PIN req_key[68]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 30.624 0.084 30.648 ;
    END
  END req_key[68]
  PIN req_key[69]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 30.24 0.084 30.264 ;
    END
  END req_key[69]
  PIN req_key[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.544 0.084 68.568 ;
    END
  END req_key[6]
  PIN req_key[70]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 30.144 0.084 30.168 ;
    END
  END req_key[70]
  PIN req_key[71]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 30.336 0.084 30.36 ;
    END
  END req_key[71]
  PIN req_key[72]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 31.2 0.084 31.224 ;
    END
  END req_key[72]
  PIN req_key[73]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 30.816 0.084 30.84 ;
    END
  END req_key[73]
  PIN req_key[74]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 30.72 0.084 30.744 ;
    END
  END req_key[74]
  PIN req_key[75]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 30.432 0.084 30.456 ;
    END
  END req_key[75]
  PIN req_key[76]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 30.528 0.084 30.552 ;
    END
  END req_key[76]
  PIN req_key[77]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 31.68 0.084 31.704 ;
    END
  END req_key[77]
  PIN req_key[78]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 32.064 0.084 32.088 ;
    END
  END req_key[78]
  PIN req_key[79]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 30.912 0.084 30.936 ;
    END
  END req_key[79]
  PIN req_key[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.6 0.084 69.624 ;
    END
  END req_key[7]
  PIN req_key[80]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 31.872 0.084 31.896 ;
    END
  END req_key[80]
  PIN req_key[81]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 32.16 0.084 32.184 ;
    END
  END req_key[81]
  PIN req_key[82]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 33.504 0.084 33.528 ;
    END
  END req_key[82]
  PIN req_key[83]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 34.464 0.084 34.488 ;
    END
  END req_key[83]
  PIN req_key[84]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 37.056 0.084 37.08 ;
    END
  END req_key[84]
  PIN req_key[85]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 35.616 0.084 35.64 ;
    END
  END req_key[85]
  PIN req_key[86]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 38.208 0.084 38.232 ;
    END
  END req_key[86]
  PIN req_key[87]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 38.976 0.084 39 ;
    END
  END req_key[87]
  PIN req_key[88]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 40.8 0.084 40.824 ;
    END
  END req_key[88]
  PIN req_key[89]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.376 0.084 41.4 ;
    END
  END req_key[89]
  PIN req_key[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.64 0.084 68.664 ;
    END
  END req_key[8]
  PIN req_key[90]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.296 0.084 43.32 ;
    END
  END req_key[90]
  PIN req_key[91]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.352 0.084 44.376 ;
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
        RECT  0 45.216 0.084 45.24 ;
    END
  END req_key[93]
  PIN req_key[94]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.696 0.084 45.72 ;
    END
  END req_key[94]
  PIN req_key[95]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 46.56 0.084 46.584 ;
    END
  END req_key[95]
  PIN req_key[96]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.688 0.084 50.712 ;
    END
  END req_key[96]
  PIN req_key[97]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.704 0.084 52.728 ;
    END
  END req_key[97]
  PIN req_key[98]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.296 0.084 55.32 ;
    END
  END req_key[98]
  PIN req_key[99]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.312 0.084 57.336 ;
    END
  END req_key[99]
  PIN req_key[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.024 0.084 69.048 ;
    END
  END req_key[9]
  PIN req_learn
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 26.016 0.084 26.04 ;
    END
  END req_learn
  PIN req_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.16 0.084 44.184 ;
    END
  END req_ready
  PIN req_tag[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 18.048 0.084 18.072 ;
    END
  END req_tag[0]
  PIN req_tag[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 18.432 0.084 18.456 ;
    END
  END req_tag[10]
  PIN req_tag[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 17.952 0.084 17.976 ;
    END
  END req_tag[11]
  PIN req_tag[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 17.376 0.084 17.4 ;
    END
  END req_tag[12]
  PIN req_tag[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 18.24 0.084 18.264 ;
    END
  END req_tag[13]
  PIN req_tag[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 23.616 0.084 23.64 ;
    END
  END req_tag[14]
  PIN req_tag[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 19.68 0.084 19.704 ;
    END
  END req_tag[15]
  PIN req_tag[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 17.664 0.084 17.688 ;
    END
  END req_tag[1]
  PIN req_tag[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 19.008 0.084 19.032 ;
    END
  END req_tag[2]
  PIN req_tag[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 18.72 0.084 18.744 ;
    END
  END req_tag[3]
  PIN req_tag[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 17.856 0.084 17.88 ;
    END
  END req_tag[4]
  PIN req_tag[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 17.76 0.084 17.784 ;
    END
  END req_tag[5]
  PIN req_tag[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 22.464 0.084 22.488 ;
    END
  END req_tag[6]
  PIN req_tag[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 18.144 0.084 18.168 ;
    END
  END req_tag[7]
  PIN req_tag[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 17.472 0.084 17.496 ;
    END
  END req_tag[8]
  PIN req_tag[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 17.568 0.084 17.592 ;
    END
  END req_tag[9]
  PIN req_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.968 0.084 43.992 ;
    END
  END req_valid
  PIN rsp_full
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.636 50.016 252.72 50.04 ;
    END
  END rsp_full
  PIN rsp_hit
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.636 49.344 252.72 49.368 ;
    END
  END rsp_hit
  PIN rsp_index[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.636 50.688 252.72 50.712 ;
    END
  END rsp_index[0]
  PIN rsp_index[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.636 51.84 252.72 51.864 ;
    END
  END rsp_index[10]
  PIN rsp_index[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.636 50.496 252.72 50.52 ;
    END
  END rsp_index[11]
  PIN rsp_index[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.636 51.936 252.72 51.96 ;
    END
  END rsp_index[1]
  PIN rsp_index[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.636 52.032 252.72 52.056 ;
    END
  END rsp_index[2]
  PIN rsp_index[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.636 51.648 252.72 51.672 ;
    END
  END rsp_index[3]
  PIN rsp_index[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.636 52.128 252.72 52.152 ;
    END
  END rsp_index[4]
  PIN rsp_index[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.636 49.92 252.72 49.944 ;
    END
  END rsp_index[5]
  PIN rsp_index[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.636 52.32 252.72 52.344 ;
    END
  END rsp_index[6]
  PIN rsp_index[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.636 52.224 252.72 52.248 ;
    END
  END rsp_index[7]
  PIN rsp_index[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.636 49.536 252.72 49.56 ;
    END
  END rsp_index[8]
  PIN rsp_index[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.636 48.96 252.72 48.984 ;
    END
  END rsp_index[9]
  PIN rsp_learned
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.636 50.208 252.72 50.232 ;
    END
  END rsp_learned
  PIN rsp_tag[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.636 17.472 252.72 17.496 ;
    END
  END rsp_tag[0]
  PIN rsp_tag[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.636 18.624 252.72 18.648 ;
    END
  END rsp_tag[10]
  PIN rsp_tag[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.636 17.568 252.72 17.592 ;
    END
  END rsp_tag[11]
  PIN rsp_tag[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.636 17.856 252.72 17.88 ;
    END
  END rsp_tag[12]
  PIN rsp_tag[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.636 17.376 252.72 17.4 ;
    END
  END rsp_tag[13]
  PIN rsp_tag[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.636 25.728 252.72 25.752 ;
    END
  END rsp_tag[14]
  PIN rsp_tag[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.636 19.392 252.72 19.416 ;
    END
  END rsp_tag[15]
  PIN rsp_tag[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.636 18.048 252.72 18.072 ;
    END
  END rsp_tag[1]
  PIN rsp_tag[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.636 18.72 252.72 18.744 ;
    END
  END rsp_tag[2]
  PIN rsp_tag[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.636 18.816 252.72 18.84 ;
    END
  END rsp_tag[3]
  PIN rsp_tag[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.636 16.8 252.72 16.824 ;
    END
  END rsp_tag[4]
  PIN rsp_tag[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.636 16.608 252.72 16.632 ;
    END
  END rsp_tag[5]
  PIN rsp_tag[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.636 25.632 252.72 25.656 ;
    END
  END rsp_tag[6]
  PIN rsp_tag[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.636 17.28 252.72 17.304 ;
    END
  END rsp_tag[7]
  PIN rsp_tag[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.636 17.664 252.72 17.688 ;
    END
  END rsp_tag[8]
  PIN rsp_tag[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.636 16.704 252.72 16.728 ;
    END
  END rsp_tag[9]
  PIN rsp_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  252.636 48.48 252.72 48.504 ;
    END
  END rsp_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.776 0 127.8 0.084 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.408 0 129.432 0.084 ;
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
        RECT  150.432 0 150.456 0.084 ;
    END
  END scan_out[0]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  151.392 0 151.416 0.084 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  152.16 0 152.184 0.084 ;
    END
  END scan_out[11]
  PIN scan_out[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  152.544 0 152.568 0.084 ;
    END
  END scan_out[12]
  PIN scan_out[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  153.024 0 153.048 0.084 ;
    END
  END scan_out[13]
  PIN scan_out[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  153.312 0 153.336 0.084 ;
    END
  END scan_out[14]
  PIN scan_out[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  153.888 0 153.912 0.084 ;
    END
  END scan_out[15]
  PIN scan_out[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  154.08 0 154.104 0.084 ;
    END
  END scan_out[16]
  PIN scan_out[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  154.368 0 154.392 0.084 ;
    END
  END scan_out[17]
  PIN scan_out[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  154.848 0 154.872 0.084 ;
    END
  END scan_out[18]
  PIN scan_out[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  155.232 0 155.256 0.084 ;
    END
  END scan_out[19]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  155.808 0 155.832 0.084 ;
    END
  END scan_out[1]
  PIN scan_out[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  156.192 0 156.216 0.084 ;
    END
  END scan_out[20]
  PIN scan_out[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  156.48 0 156.504 0.084 ;
    END
  END scan_out[21]
  PIN scan_out[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  156.672 0 156.696 0.084 ;
    END
  END scan_out[22]
  PIN scan_out[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  157.632 0 157.656 0.084 ;
    END
  END scan_out[23]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  158.112 0 158.136 0.084 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  158.4 0 158.424 0.084 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  158.976 0 159 0.084 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  159.36 0 159.384 0.084 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  159.648 0 159.672 0.084 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  160.704 0 160.728 0.084 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  161.568 0 161.592 0.084 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  162.432 0 162.456 0.084 ;
    END
  END scan_out[9]
  PIN tap_tck
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.312 0 141.336 0.084 ;
    END
  END tap_tck
  PIN tap_tdi
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.216 0 141.24 0.084 ;
    END
  END tap_tdi
  PIN tap_tdo
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.12 0 141.144 0.084 ;
    END
  END tap_tdo
  PIN tap_tdo_en
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.024 0 141.048 0.084 ;
    END
  END tap_tdo_en
  PIN tap_tms
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.928 0 140.952 0.084 ;
    END
  END tap_tms
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.832 0 140.856 0.084 ;
    END
  END test_mode
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  240.51 1.071 242.51 168.08 ;
        RECT  232.51 1.071 234.51 168.08 ;
        RECT  224.51 1.071 226.51 168.08 ;
        RECT  216.51 1.071 218.51 168.08 ;
        RECT  208.51 1.071 210.51 168.08 ;
        RECT  200.51 1.071 202.51 168.08 ;
        RECT  192.51 1.071 194.51 168.08 ;
        RECT  184.51 1.071 186.51 168.08 ;
        RECT  176.51 1.071 178.51 168.08 ;
        RECT  168.51 1.071 170.51 168.08 ;
        RECT  160.51 1.071 162.51 168.08 ;
        RECT  152.51 1.071 154.51 168.08 ;
        RECT  144.51 1.071 146.51 168.08 ;
        RECT  136.51 1.071 138.51 168.08 ;
        RECT  128.51 1.071 130.51 168.08 ;
        RECT  120.51 1.071 122.51 168.08 ;
        RECT  112.51 1.071 114.51 168.08 ;
        RECT  104.51 1.071 106.51 168.08 ;
        RECT  96.51 1.071 98.51 168.08 ;
        RECT  88.51 1.071 90.51 168.08 ;
        RECT  80.51 1.071 82.51 168.08 ;
        RECT  72.51 1.071 74.51 168.08 ;
        RECT  64.51 1.071 66.51 168.08 ;
        RECT  56.51 1.071 58.51 168.08 ;
        RECT  48.51 1.071 50.51 168.08 ;
        RECT  40.51 1.071 42.51 168.08 ;
        RECT  32.51 1.071 34.51 168.08 ;
        RECT  24.51 1.071 26.51 168.08 ;
        RECT  16.51 1.071 18.51 168.08 ;
        RECT  8.51 1.071 10.51 168.08 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  244.51 1.071 246.51 167.409 ;
        RECT  236.51 1.071 238.51 167.409 ;
        RECT  228.51 1.071 230.51 167.409 ;
        RECT  220.51 1.071 222.51 167.409 ;
        RECT  212.51 1.071 214.51 167.409 ;
        RECT  204.51 1.071 206.51 167.409 ;
        RECT  196.51 1.071 198.51 167.409 ;
        RECT  188.51 1.071 190.51 167.409 ;
        RECT  180.51 1.071 182.51 167.409 ;
        RECT  172.51 1.071 174.51 167.409 ;
        RECT  164.51 1.071 166.51 167.409 ;
        RECT  156.51 1.071 158.51 167.409 ;
        RECT  148.51 1.071 150.51 167.409 ;
        RECT  140.51 1.071 142.51 167.409 ;
        RECT  132.51 1.071 134.51 167.409 ;
        RECT  124.51 1.071 126.51 167.409 ;
        RECT  116.51 1.071 118.51 167.409 ;
        RECT  108.51 1.071 110.51 167.409 ;
        RECT  100.51 1.071 102.51 167.409 ;
        RECT  92.51 1.071 94.51 167.409 ;
        RECT  84.51 1.071 86.51 167.409 ;
        RECT  76.51 1.071 78.51 167.409 ;
        RECT  68.51 1.071 70.51 167.409 ;
        RECT  60.51 1.071 62.51 167.409 ;
        RECT  52.51 1.071 54.51 167.409 ;
        RECT  44.51 1.071 46.51 167.409 ;
        RECT  36.51 1.071 38.51 167.409 ;
        RECT  28.51 1.071 30.51 167.409 ;
        RECT  20.51 1.071 22.51 167.409 ;
        RECT  12.51 1.071 14.51 167.409 ;
        RECT  4.51 1.071 6.51 167.409 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
     RECT  0 0 252.72 168.48 ;
    LAYER LVTP ;
     RECT  0 0 252.72 168.48 ;
    LAYER RVTN ;
     RECT  0 0 252.72 168.48 ;
    LAYER RVTP ;
     RECT  0 0 252.72 168.48 ;
    LAYER SLVTN ;
     RECT  0 0 252.72 168.48 ;
    LAYER SLVTP ;
     RECT  0 0 252.72 168.48 ;
    LAYER M1 ;
     RECT  0 0 252.72 168.48 ;
    LAYER M2 ;
     RECT  0 0 252.72 168.48 ;
    LAYER M3 ;
     RECT  0 0 252.72 168.48 ;
    LAYER M4 ;
     RECT  0 0 252.72 168.48 ;
    LAYER M5 ;
     RECT  0 0 252.72 168.48 ;
    LAYER M6 ;
     RECT  0 0 252.72 168.48 ;
    LAYER M7 ;
     RECT  0.0 0.0 19.91 168.48 ;
     RECT  29.27 0.0 53.13 168.48 ;
     RECT  62.49 0.0 69.85 168.48 ;
     RECT  79.21 0.0 103.07 168.48 ;
     RECT  112.43 0.0 119.79 168.48 ;
     RECT  129.15 0.0 153.01 168.48 ;
     RECT  162.37 0.0 169.73 168.48 ;
     RECT  179.09 0.0 202.95 168.48 ;
     RECT  212.31 0.0 219.67 168.48 ;
     RECT  229.03 0.0 252.72 168.48 ;
    LAYER M8 ;
     RECT  0 0 252.72 168.48 ;
    LAYER M9 ;
     RECT  0 0 252.72 168.48 ;
  END
END montbard_ft
END LIBRARY
