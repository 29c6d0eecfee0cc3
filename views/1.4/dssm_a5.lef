VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO dssm_a5
  FOREIGN dssm_a5 0 0 ;
  CLASS BLOCK ;
  SIZE 217.62 BY 260.28 ;
  PIN ahb_haddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  216.768 260.196 216.792 260.28 ;
    END
  END ahb_haddr[0]
  PIN ahb_haddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.584 260.196 79.608 260.28 ;
    END
  END ahb_haddr[10]
  PIN ahb_haddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.872 260.196 79.896 260.28 ;
    END
  END ahb_haddr[11]
  PIN ahb_haddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  216.672 260.196 216.696 260.28 ;
    END
  END ahb_haddr[1]
  PIN ahb_haddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.528 260.196 78.552 260.28 ;
    END
  END ahb_haddr[2]
  PIN ahb_haddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.568 260.196 77.592 260.28 ;
    END
  END ahb_haddr[3]
  PIN ahb_haddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.104 260.196 79.128 260.28 ;
    END
  END ahb_haddr[4]
  PIN ahb_haddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.296 260.196 79.32 260.28 ;
    END
  END ahb_haddr[5]
  PIN ahb_haddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.664 260.196 77.688 260.28 ;
    END
  END ahb_haddr[6]
  PIN ahb_haddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.336 260.196 78.36 260.28 ;
    END
  END ahb_haddr[7]
  PIN ahb_haddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.24 260.196 78.264 260.28 ;
    END
  END ahb_haddr[8]
  PIN ahb_haddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.72 260.196 78.744 260.28 ;
    END
  END ahb_haddr[9]
  PIN ahb_hrdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.28 260.196 77.304 260.28 ;
    END
  END ahb_hrdata[0]
  PIN ahb_hrdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.088 260.196 77.112 260.28 ;
    END
  END ahb_hrdata[10]
  PIN ahb_hrdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.816 260.196 78.84 260.28 ;
    END
  END ahb_hrdata[11]
  PIN ahb_hrdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.992 260.196 77.016 260.28 ;
    END
  END ahb_hrdata[12]
  PIN ahb_hrdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.376 260.196 77.4 260.28 ;
    END
  END ahb_hrdata[13]
  PIN ahb_hrdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.896 260.196 76.92 260.28 ;
    END
  END ahb_hrdata[14]
  PIN ahb_hrdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.184 260.196 77.208 260.28 ;
    END
  END ahb_hrdata[15]
  PIN ahb_hrdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.032 260.196 76.056 260.28 ;
    END
  END ahb_hrdata[16]
  PIN ahb_hrdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.224 260.196 76.248 260.28 ;
    END
  END ahb_hrdata[17]
  PIN ahb_hrdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.496 260.196 74.52 260.28 ;
    END
  END ahb_hrdata[18]
  PIN ahb_hrdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.88 260.196 74.904 260.28 ;
    END
  END ahb_hrdata[19]
  PIN ahb_hrdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.472 260.196 77.496 260.28 ;
    END
  END ahb_hrdata[1]
  PIN ahb_hrdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.416 260.196 76.44 260.28 ;
    END
  END ahb_hrdata[20]
  PIN ahb_hrdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.784 260.196 74.808 260.28 ;
    END
  END ahb_hrdata[21]
  PIN ahb_hrdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.128 260.196 76.152 260.28 ;
    END
  END ahb_hrdata[22]
  PIN ahb_hrdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.688 260.196 74.712 260.28 ;
    END
  END ahb_hrdata[23]
  PIN ahb_hrdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.824 260.196 73.848 260.28 ;
    END
  END ahb_hrdata[24]
  PIN ahb_hrdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.632 260.196 73.656 260.28 ;
    END
  END ahb_hrdata[25]
  PIN ahb_hrdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.32 260.196 76.344 260.28 ;
    END
  END ahb_hrdata[26]
  PIN ahb_hrdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.536 260.196 73.56 260.28 ;
    END
  END ahb_hrdata[27]
  PIN ahb_hrdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.92 260.196 73.944 260.28 ;
    END
  END ahb_hrdata[28]
  PIN ahb_hrdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.016 260.196 74.04 260.28 ;
    END
  END ahb_hrdata[29]
  PIN ahb_hrdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.76 260.196 77.784 260.28 ;
    END
  END ahb_hrdata[2]
  PIN ahb_hrdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.936 260.196 75.96 260.28 ;
    END
  END ahb_hrdata[30]
  PIN ahb_hrdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.728 260.196 73.752 260.28 ;
    END
  END ahb_hrdata[31]
  PIN ahb_hrdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.144 260.196 78.168 260.28 ;
    END
  END ahb_hrdata[3]
  PIN ahb_hrdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.624 260.196 78.648 260.28 ;
    END
  END ahb_hrdata[4]
  PIN ahb_hrdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.488 260.196 79.512 260.28 ;
    END
  END ahb_hrdata[5]
  PIN ahb_hrdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.8 260.196 76.824 260.28 ;
    END
  END ahb_hrdata[6]
  PIN ahb_hrdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.392 260.196 79.416 260.28 ;
    END
  END ahb_hrdata[7]
  PIN ahb_hrdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.68 260.196 79.704 260.28 ;
    END
  END ahb_hrdata[8]
  PIN ahb_hrdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.432 260.196 78.456 260.28 ;
    END
  END ahb_hrdata[9]
  PIN ahb_hready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.736 260.196 80.76 260.28 ;
    END
  END ahb_hready
  PIN ahb_hreadyout
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.832 260.196 80.856 260.28 ;
    END
  END ahb_hreadyout
  PIN ahb_hresetn
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.704 260.196 76.728 260.28 ;
    END
  END ahb_hresetn
  PIN ahb_hresp
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.696 260.196 81.72 260.28 ;
    END
  END ahb_hresp
  PIN ahb_hsel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.544 260.196 80.568 260.28 ;
    END
  END ahb_hsel
  PIN ahb_hsize[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.928 260.196 80.952 260.28 ;
    END
  END ahb_hsize[0]
  PIN ahb_hsize[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.6 260.196 81.624 260.28 ;
    END
  END ahb_hsize[1]
  PIN ahb_hsize[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.12 260.196 81.144 260.28 ;
    END
  END ahb_hsize[2]
  PIN ahb_htrans[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  216.576 260.196 216.6 260.28 ;
    END
  END ahb_htrans[0]
  PIN ahb_htrans[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.448 260.196 80.472 260.28 ;
    END
  END ahb_htrans[1]
  PIN ahb_hwdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.064 260.196 80.088 260.28 ;
    END
  END ahb_hwdata[0]
  PIN ahb_hwdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.856 260.196 77.88 260.28 ;
    END
  END ahb_hwdata[10]
  PIN ahb_hwdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.256 260.196 80.28 260.28 ;
    END
  END ahb_hwdata[11]
  PIN ahb_hwdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.952 260.196 77.976 260.28 ;
    END
  END ahb_hwdata[12]
  PIN ahb_hwdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.008 260.196 79.032 260.28 ;
    END
  END ahb_hwdata[13]
  PIN ahb_hwdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.048 260.196 78.072 260.28 ;
    END
  END ahb_hwdata[14]
  PIN ahb_hwdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.912 260.196 78.936 260.28 ;
    END
  END ahb_hwdata[15]
  PIN ahb_hwdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  216.48 260.196 216.504 260.28 ;
    END
  END ahb_hwdata[16]
  PIN ahb_hwdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  216.384 260.196 216.408 260.28 ;
    END
  END ahb_hwdata[17]
  PIN ahb_hwdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  216.288 260.196 216.312 260.28 ;
    END
  END ahb_hwdata[18]
  PIN ahb_hwdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.688 260.196 2.712 260.28 ;
    END
  END ahb_hwdata[19]
  PIN ahb_hwdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.968 260.196 79.992 260.28 ;
    END
  END ahb_hwdata[1]
  PIN ahb_hwdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.592 260.196 2.616 260.28 ;
    END
  END ahb_hwdata[20]
  PIN ahb_hwdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.496 260.196 2.52 260.28 ;
    END
  END ahb_hwdata[21]
  PIN ahb_hwdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.4 260.196 2.424 260.28 ;
    END
  END ahb_hwdata[22]
  PIN ahb_hwdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.304 260.196 2.328 260.28 ;
    END
  END ahb_hwdata[23]
  PIN ahb_hwdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.208 260.196 2.232 260.28 ;
    END
  END ahb_hwdata[24]
  PIN ahb_hwdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.112 260.196 2.136 260.28 ;
    END
  END ahb_hwdata[25]
  PIN ahb_hwdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.016 260.196 2.04 260.28 ;
    END
  END ahb_hwdata[26]
  PIN ahb_hwdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.92 260.196 1.944 260.28 ;
    END
  END ahb_hwdata[27]
  PIN ahb_hwdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.824 260.196 1.848 260.28 ;
    END
  END ahb_hwdata[28]
  PIN ahb_hwdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.728 260.196 1.752 260.28 ;
    END
  END ahb_hwdata[29]
  PIN ahb_hwdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.776 260.196 79.8 260.28 ;
    END
  END ahb_hwdata[2]
  PIN ahb_hwdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.632 260.196 1.656 260.28 ;
    END
  END ahb_hwdata[30]
  PIN ahb_hwdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.536 260.196 1.56 260.28 ;
    END
  END ahb_hwdata[31]
  PIN ahb_hwdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.2 260.196 79.224 260.28 ;
    END
  END ahb_hwdata[3]
  PIN ahb_hwdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.64 260.196 80.664 260.28 ;
    END
  END ahb_hwdata[4]
  PIN ahb_hwdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.352 260.196 80.376 260.28 ;
    END
  END ahb_hwdata[5]
  PIN ahb_hwdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.216 260.196 81.24 260.28 ;
    END
  END ahb_hwdata[6]
  PIN ahb_hwdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.408 260.196 81.432 260.28 ;
    END
  END ahb_hwdata[7]
  PIN ahb_hwdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.312 260.196 81.336 260.28 ;
    END
  END ahb_hwdata[8]
  PIN ahb_hwdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.504 260.196 81.528 260.28 ;
    END
  END ahb_hwdata[9]
  PIN ahb_hwrite
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.16 260.196 80.184 260.28 ;
    END
  END ahb_hwrite
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.808 260.196 95.832 260.28 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.448 260.196 44.472 260.28 ;
    END
  END core_rst_n
  PIN eg_antenna[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  217.536 58.272 217.62 58.296 ;
    END
  END eg_antenna[0]
  PIN eg_antenna[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  217.536 58.368 217.62 58.392 ;
    END
  END eg_antenna[1]
  PIN eg_antenna[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  217.536 58.944 217.62 58.968 ;
    END
  END eg_antenna[2]
  PIN eg_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  217.536 23.904 217.62 23.928 ;
    END
  END eg_data[0]
  PIN eg_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  217.536 28.512 217.62 28.536 ;
    END
  END eg_data[10]
  PIN eg_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  217.536 28.32 217.62 28.344 ;
    END
  END eg_data[11]
  PIN eg_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  217.536 30.144 217.62 30.168 ;
    END
  END eg_data[12]
  PIN eg_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  217.536 32.736 217.62 32.76 ;
    END
  END eg_data[13]
  PIN eg_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  217.536 30.24 217.62 30.264 ;
    END
  END eg_data[14]
  PIN eg_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  217.536 32.352 217.62 32.376 ;
    END
  END eg_data[15]
  PIN eg_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  217.536 34.08 217.62 34.104 ;
    END
  END eg_data[16]
  PIN eg_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  217.536 34.944 217.62 34.968 ;
    END
  END eg_data[17]
  PIN eg_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  217.536 39.072 217.62 39.096 ;
    END
  END eg_data[18]
  PIN eg_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  217.536 36.192 217.62 36.216 ;
    END
  END eg_data[19]
  PIN eg_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  217.536 26.88 217.62 26.904 ;
    END
  END eg_data[1]
  PIN eg_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  217.536 37.824 217.62 37.848 ;
    END
  END eg_data[20]
  PIN eg_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  217.536 40.608 217.62 40.632 ;
    END
  END eg_data[21]
  PIN eg_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  217.536 41.28 217.62 41.304 ;
    END
  END eg_data[22]
  PIN eg_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  217.536 43.776 217.62 43.8 ;
    END
  END eg_data[23]
  PIN eg_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  217.536 44.928 217.62 44.952 ;
    END
  END eg_data[24]
  PIN eg_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  217.536 47.232 217.62 47.256 ;
    END
  END eg_data[25]
  PIN eg_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  217.536 48.192 217.62 48.216 ;
    END
  END eg_data[26]
  PIN eg_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  217.536 49.536 217.62 49.56 ;
    END
  END eg_data[27]
  PIN eg_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  217.536 51.168 217.62 51.192 ;
    END
  END eg_data[28]
  PIN eg_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  217.536 52.416 217.62 52.44 ;
    END
  END eg_data[29]
  PIN eg_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  217.536 23.136 217.62 23.16 ;
    END
  END eg_data[2]
  PIN eg_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  217.536 54.144 217.62 54.168 ;
    END
  END eg_data[30]
  PIN eg_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  217.536 55.968 217.62 55.992 ;
    END
  END eg_data[31]
  PIN eg_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  217.536 24.192 217.62 24.216 ;
    END
  END eg_data[3]
  PIN eg_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  217.536 23.232 217.62 23.256 ;
    END
  END eg_data[4]
  PIN eg_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  217.536 26.592 217.62 26.616 ;
    END
  END eg_data[5]
  PIN eg_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  217.536 22.944 217.62 22.968 ;
    END
  END eg_data[6]
  PIN eg_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  217.536 22.848 217.62 22.872 ;
    END
  END eg_data[7]
  PIN eg_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  217.536 31.104 217.62 31.128 ;
    END
  END eg_data[8]
  PIN eg_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  217.536 23.04 217.62 23.064 ;
    END
  END eg_data[9]
  PIN eg_first
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  217.536 58.464 217.62 58.488 ;
    END
  END eg_first
  PIN eg_last
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  217.536 81.504 217.62 81.528 ;
    END
  END eg_last
  PIN eg_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  217.536 94.272 217.62 94.296 ;
    END
  END eg_ready
  PIN eg_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  217.536 94.368 217.62 94.392 ;
    END
  END eg_valid
  PIN fab_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.024 260.196 81.048 260.28 ;
    END
  END fab_clk
  PIN lte_antenna[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 175.392 0.084 175.416 ;
    END
  END lte_antenna[0]
  PIN lte_antenna[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 174.528 0.084 174.552 ;
    END
  END lte_antenna[1]
  PIN lte_antenna[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 172.512 0.084 172.536 ;
    END
  END lte_antenna[2]
  PIN lte_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.6 0.084 81.624 ;
    END
  END lte_data[0]
  PIN lte_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.24 0.084 90.264 ;
    END
  END lte_data[10]
  PIN lte_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 92.16 0.084 92.184 ;
    END
  END lte_data[11]
  PIN lte_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 93.792 0.084 93.816 ;
    END
  END lte_data[12]
  PIN lte_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 96.48 0.084 96.504 ;
    END
  END lte_data[13]
  PIN lte_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 97.344 0.084 97.368 ;
    END
  END lte_data[14]
  PIN lte_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 98.976 0.084 99 ;
    END
  END lte_data[15]
  PIN lte_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 101.28 0.084 101.304 ;
    END
  END lte_data[16]
  PIN lte_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 102.72 0.084 102.744 ;
    END
  END lte_data[17]
  PIN lte_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 104.448 0.084 104.472 ;
    END
  END lte_data[18]
  PIN lte_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 106.464 0.084 106.488 ;
    END
  END lte_data[19]
  PIN lte_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.888 0.084 81.912 ;
    END
  END lte_data[1]
  PIN lte_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 108 0.084 108.024 ;
    END
  END lte_data[20]
  PIN lte_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 110.016 0.084 110.04 ;
    END
  END lte_data[21]
  PIN lte_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 111.84 0.084 111.864 ;
    END
  END lte_data[22]
  PIN lte_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 113.664 0.084 113.688 ;
    END
  END lte_data[23]
  PIN lte_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 115.68 0.084 115.704 ;
    END
  END lte_data[24]
  PIN lte_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 117.312 0.084 117.336 ;
    END
  END lte_data[25]
  PIN lte_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 119.04 0.084 119.064 ;
    END
  END lte_data[26]
  PIN lte_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 120.672 0.084 120.696 ;
    END
  END lte_data[27]
  PIN lte_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 122.4 0.084 122.424 ;
    END
  END lte_data[28]
  PIN lte_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 124.032 0.084 124.056 ;
    END
  END lte_data[29]
  PIN lte_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.792 0.084 81.816 ;
    END
  END lte_data[2]
  PIN lte_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 125.664 0.084 125.688 ;
    END
  END lte_data[30]
  PIN lte_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 126.816 0.084 126.84 ;
    END
  END lte_data[31]
  PIN lte_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.696 0.084 81.72 ;
    END
  END lte_data[3]
  PIN lte_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.56 0.084 82.584 ;
    END
  END lte_data[4]
  PIN lte_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.944 0.084 82.968 ;
    END
  END lte_data[5]
  PIN lte_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 84 0.084 84.024 ;
    END
  END lte_data[6]
  PIN lte_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 85.44 0.084 85.464 ;
    END
  END lte_data[7]
  PIN lte_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 86.88 0.084 86.904 ;
    END
  END lte_data[8]
  PIN lte_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.704 0.084 88.728 ;
    END
  END lte_data[9]
  PIN lte_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 181.536 0.084 181.56 ;
    END
  END lte_valid
  PIN nr_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 186.528 0.084 186.552 ;
    END
  END nr_data[0]
  PIN nr_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 185.28 0.084 185.304 ;
    END
  END nr_data[10]
  PIN nr_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 187.968 0.084 187.992 ;
    END
  END nr_data[11]
  PIN nr_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 187.296 0.084 187.32 ;
    END
  END nr_data[12]
  PIN nr_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 188.448 0.084 188.472 ;
    END
  END nr_data[13]
  PIN nr_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 186.72 0.084 186.744 ;
    END
  END nr_data[14]
  PIN nr_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 184.32 0.084 184.344 ;
    END
  END nr_data[15]
  PIN nr_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 184.896 0.084 184.92 ;
    END
  END nr_data[16]
  PIN nr_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 184.032 0.084 184.056 ;
    END
  END nr_data[17]
  PIN nr_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 183.936 0.084 183.96 ;
    END
  END nr_data[18]
  PIN nr_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 184.416 0.084 184.44 ;
    END
  END nr_data[19]
  PIN nr_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 187.2 0.084 187.224 ;
    END
  END nr_data[1]
  PIN nr_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 183.168 0.084 183.192 ;
    END
  END nr_data[20]
  PIN nr_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 182.784 0.084 182.808 ;
    END
  END nr_data[21]
  PIN nr_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 182.976 0.084 183 ;
    END
  END nr_data[22]
  PIN nr_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 183.264 0.084 183.288 ;
    END
  END nr_data[23]
  PIN nr_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 183.456 0.084 183.48 ;
    END
  END nr_data[24]
  PIN nr_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 183.648 0.084 183.672 ;
    END
  END nr_data[25]
  PIN nr_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 184.608 0.084 184.632 ;
    END
  END nr_data[26]
  PIN nr_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 185.376 0.084 185.4 ;
    END
  END nr_data[27]
  PIN nr_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 184.512 0.084 184.536 ;
    END
  END nr_data[28]
  PIN nr_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 186.816 0.084 186.84 ;
    END
  END nr_data[29]
  PIN nr_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 186.048 0.084 186.072 ;
    END
  END nr_data[2]
  PIN nr_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 190.08 0.084 190.104 ;
    END
  END nr_data[30]
  PIN nr_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 190.176 0.084 190.2 ;
    END
  END nr_data[31]
  PIN nr_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 190.656 0.084 190.68 ;
    END
  END nr_data[32]
  PIN nr_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 188.736 0.084 188.76 ;
    END
  END nr_data[33]
  PIN nr_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 189.312 0.084 189.336 ;
    END
  END nr_data[34]
  PIN nr_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 187.872 0.084 187.896 ;
    END
  END nr_data[35]
  PIN nr_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 189.984 0.084 190.008 ;
    END
  END nr_data[36]
  PIN nr_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 190.272 0.084 190.296 ;
    END
  END nr_data[37]
  PIN nr_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 188.544 0.084 188.568 ;
    END
  END nr_data[38]
  PIN nr_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 189.216 0.084 189.24 ;
    END
  END nr_data[39]
  PIN nr_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 186.912 0.084 186.936 ;
    END
  END nr_data[3]
  PIN nr_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 187.68 0.084 187.704 ;
    END
  END nr_data[40]
  PIN nr_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 189.504 0.084 189.528 ;
    END
  END nr_data[41]
  PIN nr_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 187.584 0.084 187.608 ;
    END
  END nr_data[42]
  PIN nr_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 187.776 0.084 187.8 ;
    END
  END nr_data[43]
  PIN nr_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 183.84 0.084 183.864 ;
    END
  END nr_data[44]
  PIN nr_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 184.128 0.084 184.152 ;
    END
  END nr_data[45]
  PIN nr_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 183.552 0.084 183.576 ;
    END
  END nr_data[46]
  PIN nr_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 184.992 0.084 185.016 ;
    END
  END nr_data[47]
  PIN nr_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 183.072 0.084 183.096 ;
    END
  END nr_data[48]
  PIN nr_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 186.24 0.084 186.264 ;
    END
  END nr_data[49]
  PIN nr_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 185.664 0.084 185.688 ;
    END
  END nr_data[4]
  PIN nr_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 183.744 0.084 183.768 ;
    END
  END nr_data[50]
  PIN nr_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 183.36 0.084 183.384 ;
    END
  END nr_data[51]
  PIN nr_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 182.88 0.084 182.904 ;
    END
  END nr_data[52]
  PIN nr_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 182.592 0.084 182.616 ;
    END
  END nr_data[53]
  PIN nr_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 182.688 0.084 182.712 ;
    END
  END nr_data[54]
  PIN nr_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 182.112 0.084 182.136 ;
    END
  END nr_data[55]
  PIN nr_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 182.016 0.084 182.04 ;
    END
  END nr_data[56]
  PIN nr_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 181.92 0.084 181.944 ;
    END
  END nr_data[57]
  PIN nr_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 181.824 0.084 181.848 ;
    END
  END nr_data[58]
  PIN nr_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 0.768 0.084 0.792 ;
    END
  END nr_data[59]
  PIN nr_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 186.432 0.084 186.456 ;
    END
  END nr_data[5]
  PIN nr_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 191.52 0.084 191.544 ;
    END
  END nr_data[60]
  PIN nr_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 191.616 0.084 191.64 ;
    END
  END nr_data[61]
  PIN nr_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 190.944 0.084 190.968 ;
    END
  END nr_data[62]
  PIN nr_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 191.712 0.084 191.736 ;
    END
  END nr_data[63]
  PIN nr_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 184.704 0.084 184.728 ;
    END
  END nr_data[6]
  PIN nr_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 185.568 0.084 185.592 ;
    END
  END nr_data[7]
  PIN nr_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 185.472 0.084 185.496 ;
    END
  END nr_data[8]
  PIN nr_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 185.856 0.084 185.88 ;
    END
  END nr_data[9]
  PIN nr_first
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 184.224 0.084 184.248 ;
    END
  END nr_first
  PIN nr_last
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 184.8 0.084 184.824 ;
    END
  END nr_last
  PIN nr_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 190.368 0.084 190.392 ;
    END
  END nr_ready
  PIN nr_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 189.792 0.084 189.816 ;
    END
  END nr_valid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.04 260.196 107.064 260.28 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.44 260.196 1.464 260.28 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.344 260.196 1.368 260.28 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.248 260.196 1.272 260.28 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.152 260.196 1.176 260.28 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.056 260.196 1.08 260.28 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  0.96 260.196 0.984 260.28 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  0.864 260.196 0.888 260.28 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  0.768 260.196 0.792 260.28 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.32 260.196 88.344 260.28 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.608 260.196 88.632 260.28 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.416 260.196 88.44 260.28 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.224 260.196 88.248 260.28 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.896 260.196 88.92 260.28 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.8 260.196 88.824 260.28 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.184 260.196 89.208 260.28 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.088 260.196 89.112 260.28 ;
    END
  END scan_out[7]
  PIN sym_frame
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.896 260.196 64.92 260.28 ;
    END
  END sym_frame
  PIN sym_strobe
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.8 260.196 64.824 260.28 ;
    END
  END sym_strobe
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.736 260.196 44.76 260.28 ;
    END
  END test_mode
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  213.76 2.151 215.36 258.56 ;
        RECT  202.96 2.151 204.56 258.56 ;
        RECT  192.16 2.151 193.76 258.56 ;
        RECT  181.36 2.151 182.96 258.56 ;
        RECT  170.56 2.151 172.16 258.56 ;
        RECT  159.76 2.151 161.36 258.56 ;
        RECT  148.96 2.151 150.56 258.56 ;
        RECT  138.16 2.151 139.76 258.56 ;
        RECT  127.36 2.151 128.96 258.56 ;
        RECT  116.56 2.151 118.16 258.56 ;
        RECT  105.76 2.151 107.36 258.56 ;
        RECT  94.96 2.151 96.56 258.56 ;
        RECT  84.16 2.151 85.76 258.56 ;
        RECT  73.36 2.151 74.96 258.56 ;
        RECT  62.56 2.151 64.16 258.56 ;
        RECT  51.76 2.151 53.36 258.56 ;
        RECT  40.96 2.151 42.56 258.56 ;
        RECT  30.16 2.151 31.76 258.56 ;
        RECT  19.36 2.151 20.96 258.56 ;
        RECT  8.56 2.151 10.16 258.56 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  210.56 2.151 212.16 258.129 ;
        RECT  199.76 2.151 201.36 258.129 ;
        RECT  188.96 2.151 190.56 258.129 ;
        RECT  178.16 2.151 179.76 258.129 ;
        RECT  167.36 2.151 168.96 258.129 ;
        RECT  156.56 2.151 158.16 258.129 ;
        RECT  145.76 2.151 147.36 258.129 ;
        RECT  134.96 2.151 136.56 258.129 ;
        RECT  124.16 2.151 125.76 258.129 ;
        RECT  113.36 2.151 114.96 258.129 ;
        RECT  102.56 2.151 104.16 258.129 ;
        RECT  91.76 2.151 93.36 258.129 ;
        RECT  80.96 2.151 82.56 258.129 ;
        RECT  70.16 2.151 71.76 258.129 ;
        RECT  59.36 2.151 60.96 258.129 ;
        RECT  48.56 2.151 50.16 258.129 ;
        RECT  37.76 2.151 39.36 258.129 ;
        RECT  26.96 2.151 28.56 258.129 ;
        RECT  16.16 2.151 17.76 258.129 ;
        RECT  5.36 2.151 6.96 258.129 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
     RECT  0 0 217.62 260.28 ;
    LAYER LVTP ;
     RECT  0 0 217.62 260.28 ;
    LAYER SLVTN ;
     RECT  0 0 217.62 260.28 ;
    LAYER SLVTP ;
     RECT  0 0 217.62 260.28 ;
    LAYER M1 ;
     RECT  0 0 217.62 260.28 ;
    LAYER M2 ;
     RECT  0 0 217.62 260.28 ;
    LAYER M3 ;
     RECT  0 0 217.62 260.28 ;
    LAYER M4 ;
     RECT  0 0 217.62 260.28 ;
    LAYER M5 ;
     RECT  0 0 217.62 260.28 ;
    LAYER M6 ;
     RECT  0 0 217.62 260.28 ;
    LAYER M7 ;
     RECT  0 0 217.62 260.28 ;
    LAYER M8 ;
     RECT  0 0 217.62 260.28 ;
    LAYER M9 ;
     RECT  0 0 217.62 260.28 ;
  END
END dssm_a5
END LIBRARY
