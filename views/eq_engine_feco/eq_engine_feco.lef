VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO eq_engine
  FOREIGN eq_engine 0 0 ;
  CLASS BLOCK ;
  SIZE 239.76 BY 119.88 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126.768 119.64 126.792 119.88 ;
    END
  END clk
  PIN in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.12 0.24 3.144 ;
    END
  END in_data[0]
  PIN in_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 16.848 0.24 16.872 ;
    END
  END in_data[10]
  PIN in_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 18.096 0.24 18.12 ;
    END
  END in_data[11]
  PIN in_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 19.344 0.24 19.368 ;
    END
  END in_data[12]
  PIN in_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 20.592 0.24 20.616 ;
    END
  END in_data[13]
  PIN in_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 21.84 0.24 21.864 ;
    END
  END in_data[14]
  PIN in_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 23.088 0.24 23.112 ;
    END
  END in_data[15]
  PIN in_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25.584 0.24 25.608 ;
    END
  END in_data[16]
  PIN in_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 26.832 0.24 26.856 ;
    END
  END in_data[17]
  PIN in_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 28.08 0.24 28.104 ;
    END
  END in_data[18]
  PIN in_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 29.328 0.24 29.352 ;
    END
  END in_data[19]
  PIN in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.368 0.24 4.392 ;
    END
  END in_data[1]
  PIN in_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 30.576 0.24 30.6 ;
    END
  END in_data[20]
  PIN in_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 31.824 0.24 31.848 ;
    END
  END in_data[21]
  PIN in_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 33.072 0.24 33.096 ;
    END
  END in_data[22]
  PIN in_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 34.32 0.24 34.344 ;
    END
  END in_data[23]
  PIN in_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 35.568 0.24 35.592 ;
    END
  END in_data[24]
  PIN in_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 36.816 0.24 36.84 ;
    END
  END in_data[25]
  PIN in_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 39.312 0.24 39.336 ;
    END
  END in_data[26]
  PIN in_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 40.56 0.24 40.584 ;
    END
  END in_data[27]
  PIN in_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.808 0.24 41.832 ;
    END
  END in_data[28]
  PIN in_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.056 0.24 43.08 ;
    END
  END in_data[29]
  PIN in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 5.616 0.24 5.64 ;
    END
  END in_data[2]
  PIN in_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.304 0.24 44.328 ;
    END
  END in_data[30]
  PIN in_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.552 0.24 45.576 ;
    END
  END in_data[31]
  PIN in_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 46.8 0.24 46.824 ;
    END
  END in_data[32]
  PIN in_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.048 0.24 48.072 ;
    END
  END in_data[33]
  PIN in_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.296 0.24 49.32 ;
    END
  END in_data[34]
  PIN in_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.544 0.24 50.568 ;
    END
  END in_data[35]
  PIN in_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.792 0.24 51.816 ;
    END
  END in_data[36]
  PIN in_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.288 0.24 54.312 ;
    END
  END in_data[37]
  PIN in_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.536 0.24 55.56 ;
    END
  END in_data[38]
  PIN in_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.784 0.24 56.808 ;
    END
  END in_data[39]
  PIN in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 6.864 0.24 6.888 ;
    END
  END in_data[3]
  PIN in_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.024 0.24 63.048 ;
    END
  END in_data[40]
  PIN in_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 64.272 0.24 64.296 ;
    END
  END in_data[41]
  PIN in_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 65.52 0.24 65.544 ;
    END
  END in_data[42]
  PIN in_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.016 0.24 68.04 ;
    END
  END in_data[43]
  PIN in_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.264 0.24 69.288 ;
    END
  END in_data[44]
  PIN in_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.512 0.24 70.536 ;
    END
  END in_data[45]
  PIN in_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.76 0.24 71.784 ;
    END
  END in_data[46]
  PIN in_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.008 0.24 73.032 ;
    END
  END in_data[47]
  PIN in_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.256 0.24 74.28 ;
    END
  END in_data[48]
  PIN in_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.504 0.24 75.528 ;
    END
  END in_data[49]
  PIN in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 8.112 0.24 8.136 ;
    END
  END in_data[4]
  PIN in_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.752 0.24 76.776 ;
    END
  END in_data[50]
  PIN in_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78 0.24 78.024 ;
    END
  END in_data[51]
  PIN in_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.248 0.24 79.272 ;
    END
  END in_data[52]
  PIN in_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.496 0.24 80.52 ;
    END
  END in_data[53]
  PIN in_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.992 0.24 83.016 ;
    END
  END in_data[54]
  PIN in_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 84.24 0.24 84.264 ;
    END
  END in_data[55]
  PIN in_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 85.488 0.24 85.512 ;
    END
  END in_data[56]
  PIN in_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 86.736 0.24 86.76 ;
    END
  END in_data[57]
  PIN in_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 87.984 0.24 88.008 ;
    END
  END in_data[58]
  PIN in_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.232 0.24 89.256 ;
    END
  END in_data[59]
  PIN in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 10.608 0.24 10.632 ;
    END
  END in_data[5]
  PIN in_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.48 0.24 90.504 ;
    END
  END in_data[60]
  PIN in_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 91.728 0.24 91.752 ;
    END
  END in_data[61]
  PIN in_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 92.976 0.24 93 ;
    END
  END in_data[62]
  PIN in_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 94.224 0.24 94.248 ;
    END
  END in_data[63]
  PIN in_data[64]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 96.72 0.24 96.744 ;
    END
  END in_data[64]
  PIN in_data[65]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 97.968 0.24 97.992 ;
    END
  END in_data[65]
  PIN in_data[66]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 99.216 0.24 99.24 ;
    END
  END in_data[66]
  PIN in_data[67]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 100.464 0.24 100.488 ;
    END
  END in_data[67]
  PIN in_data[68]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 101.712 0.24 101.736 ;
    END
  END in_data[68]
  PIN in_data[69]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 102.96 0.24 102.984 ;
    END
  END in_data[69]
  PIN in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 11.856 0.24 11.88 ;
    END
  END in_data[6]
  PIN in_data[70]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 104.208 0.24 104.232 ;
    END
  END in_data[70]
  PIN in_data[71]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 105.456 0.24 105.48 ;
    END
  END in_data[71]
  PIN in_data[72]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 106.704 0.24 106.728 ;
    END
  END in_data[72]
  PIN in_data[73]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 107.952 0.24 107.976 ;
    END
  END in_data[73]
  PIN in_data[74]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 109.2 0.24 109.224 ;
    END
  END in_data[74]
  PIN in_data[75]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 111.696 0.24 111.72 ;
    END
  END in_data[75]
  PIN in_data[76]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 112.944 0.24 112.968 ;
    END
  END in_data[76]
  PIN in_data[77]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 114.192 0.24 114.216 ;
    END
  END in_data[77]
  PIN in_data[78]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 115.44 0.24 115.464 ;
    END
  END in_data[78]
  PIN in_data[79]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 116.688 0.24 116.712 ;
    END
  END in_data[79]
  PIN in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 13.104 0.24 13.128 ;
    END
  END in_data[7]
  PIN in_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.352 0.24 14.376 ;
    END
  END in_data[8]
  PIN in_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 15.6 0.24 15.624 ;
    END
  END in_data[9]
  PIN in_type
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.28 0.24 59.304 ;
    END
  END in_type
  PIN in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.032 0.24 58.056 ;
    END
  END in_valid
  PIN out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.52 2.448 239.76 2.472 ;
    END
  END out_data[0]
  PIN out_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.52 26.64 239.76 26.664 ;
    END
  END out_data[10]
  PIN out_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.52 28.656 239.76 28.68 ;
    END
  END out_data[11]
  PIN out_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.52 30.672 239.76 30.696 ;
    END
  END out_data[12]
  PIN out_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.52 32.688 239.76 32.712 ;
    END
  END out_data[13]
  PIN out_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.52 34.704 239.76 34.728 ;
    END
  END out_data[14]
  PIN out_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.52 36.72 239.76 36.744 ;
    END
  END out_data[15]
  PIN out_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.52 40.752 239.76 40.776 ;
    END
  END out_data[16]
  PIN out_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.52 42.768 239.76 42.792 ;
    END
  END out_data[17]
  PIN out_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.52 44.784 239.76 44.808 ;
    END
  END out_data[18]
  PIN out_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.52 46.8 239.76 46.824 ;
    END
  END out_data[19]
  PIN out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.52 4.464 239.76 4.488 ;
    END
  END out_data[1]
  PIN out_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.52 48.816 239.76 48.84 ;
    END
  END out_data[20]
  PIN out_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.52 50.832 239.76 50.856 ;
    END
  END out_data[21]
  PIN out_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.52 54.864 239.76 54.888 ;
    END
  END out_data[22]
  PIN out_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.52 56.88 239.76 56.904 ;
    END
  END out_data[23]
  PIN out_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.52 62.928 239.76 62.952 ;
    END
  END out_data[24]
  PIN out_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.52 64.944 239.76 64.968 ;
    END
  END out_data[25]
  PIN out_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.52 68.976 239.76 69 ;
    END
  END out_data[26]
  PIN out_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.52 70.992 239.76 71.016 ;
    END
  END out_data[27]
  PIN out_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.52 73.008 239.76 73.032 ;
    END
  END out_data[28]
  PIN out_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.52 75.024 239.76 75.048 ;
    END
  END out_data[29]
  PIN out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.52 6.48 239.76 6.504 ;
    END
  END out_data[2]
  PIN out_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.52 77.04 239.76 77.064 ;
    END
  END out_data[30]
  PIN out_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.52 79.056 239.76 79.08 ;
    END
  END out_data[31]
  PIN out_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.52 83.088 239.76 83.112 ;
    END
  END out_data[32]
  PIN out_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.52 85.104 239.76 85.128 ;
    END
  END out_data[33]
  PIN out_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.52 87.12 239.76 87.144 ;
    END
  END out_data[34]
  PIN out_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.52 89.136 239.76 89.16 ;
    END
  END out_data[35]
  PIN out_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.52 91.152 239.76 91.176 ;
    END
  END out_data[36]
  PIN out_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.52 93.168 239.76 93.192 ;
    END
  END out_data[37]
  PIN out_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.52 95.184 239.76 95.208 ;
    END
  END out_data[38]
  PIN out_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.52 99.216 239.76 99.24 ;
    END
  END out_data[39]
  PIN out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.52 10.512 239.76 10.536 ;
    END
  END out_data[3]
  PIN out_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.52 101.232 239.76 101.256 ;
    END
  END out_data[40]
  PIN out_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.52 103.248 239.76 103.272 ;
    END
  END out_data[41]
  PIN out_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.52 105.264 239.76 105.288 ;
    END
  END out_data[42]
  PIN out_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.52 107.28 239.76 107.304 ;
    END
  END out_data[43]
  PIN out_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.52 109.296 239.76 109.32 ;
    END
  END out_data[44]
  PIN out_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.52 113.328 239.76 113.352 ;
    END
  END out_data[45]
  PIN out_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.52 115.344 239.76 115.368 ;
    END
  END out_data[46]
  PIN out_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.52 117.36 239.76 117.384 ;
    END
  END out_data[47]
  PIN out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.52 12.528 239.76 12.552 ;
    END
  END out_data[4]
  PIN out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.52 14.544 239.76 14.568 ;
    END
  END out_data[5]
  PIN out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.52 16.56 239.76 16.584 ;
    END
  END out_data[6]
  PIN out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.52 18.576 239.76 18.6 ;
    END
  END out_data[7]
  PIN out_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.52 20.592 239.76 20.616 ;
    END
  END out_data[8]
  PIN out_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.52 24.624 239.76 24.648 ;
    END
  END out_data[9]
  PIN out_type
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.52 60.912 239.76 60.936 ;
    END
  END out_type
  PIN out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.52 58.896 239.76 58.92 ;
    END
  END out_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.528 0.24 60.552 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.776 0.24 61.8 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 9.36 0.24 9.384 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 24.336 0.24 24.36 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 38.064 0.24 38.088 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.04 0.24 53.064 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 66.768 0.24 66.792 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.744 0.24 81.768 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 95.472 0.24 95.496 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 110.448 0.24 110.472 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.52 8.496 239.76 8.52 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.52 22.608 239.76 22.632 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.52 38.736 239.76 38.76 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.52 52.848 239.76 52.872 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.52 66.96 239.76 66.984 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.52 81.072 239.76 81.096 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.52 97.2 239.76 97.224 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  239.52 111.312 239.76 111.336 ;
    END
  END scan_out[7]
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  231.16 119.84 233.16 119.88 ;
        RECT  231.16 0 233.16 0.04 ;
        RECT  231.16 0 233.16 119.88 ;
        RECT  225.16 119.84 227.16 119.88 ;
        RECT  225.16 0 227.16 0.04 ;
        RECT  225.16 0 227.16 119.88 ;
        RECT  219.16 119.84 221.16 119.88 ;
        RECT  219.16 0 221.16 0.04 ;
        RECT  219.16 0 221.16 119.88 ;
        RECT  213.16 119.84 215.16 119.88 ;
        RECT  213.16 0 215.16 0.04 ;
        RECT  213.16 0 215.16 119.88 ;
        RECT  207.16 119.84 209.16 119.88 ;
        RECT  207.16 0 209.16 0.04 ;
        RECT  207.16 0 209.16 119.88 ;
        RECT  201.16 119.84 203.16 119.88 ;
        RECT  201.16 0 203.16 0.04 ;
        RECT  201.16 0 203.16 119.88 ;
        RECT  195.16 119.84 197.16 119.88 ;
        RECT  195.16 0 197.16 0.04 ;
        RECT  195.16 0 197.16 119.88 ;
        RECT  189.16 119.84 191.16 119.88 ;
        RECT  189.16 0 191.16 0.04 ;
        RECT  189.16 0 191.16 119.88 ;
        RECT  183.16 119.84 185.16 119.88 ;
        RECT  183.16 0 185.16 0.04 ;
        RECT  183.16 0 185.16 119.88 ;
        RECT  177.16 119.84 179.16 119.88 ;
        RECT  177.16 0 179.16 0.04 ;
        RECT  177.16 0 179.16 119.88 ;
        RECT  171.16 119.84 173.16 119.88 ;
        RECT  171.16 0 173.16 0.04 ;
        RECT  171.16 0 173.16 119.88 ;
        RECT  165.16 119.84 167.16 119.88 ;
        RECT  165.16 0 167.16 0.04 ;
        RECT  165.16 0 167.16 119.88 ;
        RECT  159.16 119.84 161.16 119.88 ;
        RECT  159.16 0 161.16 0.04 ;
        RECT  159.16 0 161.16 119.88 ;
        RECT  153.16 119.84 155.16 119.88 ;
        RECT  153.16 0 155.16 0.04 ;
        RECT  153.16 0 155.16 119.88 ;
        RECT  147.16 119.84 149.16 119.88 ;
        RECT  147.16 0 149.16 0.04 ;
        RECT  147.16 0 149.16 119.88 ;
        RECT  141.16 119.84 143.16 119.88 ;
        RECT  141.16 0 143.16 0.04 ;
        RECT  141.16 0 143.16 119.88 ;
        RECT  135.16 119.84 137.16 119.88 ;
        RECT  135.16 0 137.16 0.04 ;
        RECT  135.16 0 137.16 119.88 ;
        RECT  129.16 119.84 131.16 119.88 ;
        RECT  129.16 0 131.16 0.04 ;
        RECT  129.16 0 131.16 119.88 ;
        RECT  123.16 119.84 125.16 119.88 ;
        RECT  123.16 0 125.16 0.04 ;
        RECT  123.16 0 125.16 119.88 ;
        RECT  117.16 119.84 119.16 119.88 ;
        RECT  117.16 0 119.16 0.04 ;
        RECT  117.16 0 119.16 119.88 ;
        RECT  111.16 119.84 113.16 119.88 ;
        RECT  111.16 0 113.16 0.04 ;
        RECT  111.16 0 113.16 119.88 ;
        RECT  105.16 119.84 107.16 119.88 ;
        RECT  105.16 0 107.16 0.04 ;
        RECT  105.16 0 107.16 119.88 ;
        RECT  99.16 119.84 101.16 119.88 ;
        RECT  99.16 0 101.16 0.04 ;
        RECT  99.16 0 101.16 119.88 ;
        RECT  93.16 119.84 95.16 119.88 ;
        RECT  93.16 0 95.16 0.04 ;
        RECT  93.16 0 95.16 119.88 ;
        RECT  87.16 119.84 89.16 119.88 ;
        RECT  87.16 0 89.16 0.04 ;
        RECT  87.16 0 89.16 119.88 ;
        RECT  81.16 119.84 83.16 119.88 ;
        RECT  81.16 0 83.16 0.04 ;
        RECT  81.16 0 83.16 119.88 ;
        RECT  75.16 119.84 77.16 119.88 ;
        RECT  75.16 0 77.16 0.04 ;
        RECT  75.16 0 77.16 119.88 ;
        RECT  69.16 119.84 71.16 119.88 ;
        RECT  69.16 0 71.16 0.04 ;
        RECT  69.16 0 71.16 119.88 ;
        RECT  63.16 119.84 65.16 119.88 ;
        RECT  63.16 0 65.16 0.04 ;
        RECT  63.16 0 65.16 119.88 ;
        RECT  57.16 119.84 59.16 119.88 ;
        RECT  57.16 0 59.16 0.04 ;
        RECT  57.16 0 59.16 119.88 ;
        RECT  51.16 119.84 53.16 119.88 ;
        RECT  51.16 0 53.16 0.04 ;
        RECT  51.16 0 53.16 119.88 ;
        RECT  45.16 119.84 47.16 119.88 ;
        RECT  45.16 0 47.16 0.04 ;
        RECT  45.16 0 47.16 119.88 ;
        RECT  39.16 119.84 41.16 119.88 ;
        RECT  39.16 0 41.16 0.04 ;
        RECT  39.16 0 41.16 119.88 ;
        RECT  33.16 119.84 35.16 119.88 ;
        RECT  33.16 0 35.16 0.04 ;
        RECT  33.16 0 35.16 119.88 ;
        RECT  27.16 119.84 29.16 119.88 ;
        RECT  27.16 0 29.16 0.04 ;
        RECT  27.16 0 29.16 119.88 ;
        RECT  21.16 119.84 23.16 119.88 ;
        RECT  21.16 0 23.16 0.04 ;
        RECT  21.16 0 23.16 119.88 ;
        RECT  15.16 119.84 17.16 119.88 ;
        RECT  15.16 0 17.16 0.04 ;
        RECT  15.16 0 17.16 119.88 ;
        RECT  9.16 119.84 11.16 119.88 ;
        RECT  9.16 0 11.16 0.04 ;
        RECT  9.16 0 11.16 119.88 ;
        RECT  3.16 119.84 5.16 119.88 ;
        RECT  3.16 0 5.16 0.04 ;
        RECT  3.16 0 5.16 119.88 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  234.16 119.84 236.16 119.88 ;
        RECT  234.16 0 236.16 0.04 ;
        RECT  234.16 0 236.16 119.88 ;
        RECT  228.16 119.84 230.16 119.88 ;
        RECT  228.16 0 230.16 0.04 ;
        RECT  228.16 0 230.16 119.88 ;
        RECT  222.16 119.84 224.16 119.88 ;
        RECT  222.16 0 224.16 0.04 ;
        RECT  222.16 0 224.16 119.88 ;
        RECT  216.16 119.84 218.16 119.88 ;
        RECT  216.16 0 218.16 0.04 ;
        RECT  216.16 0 218.16 119.88 ;
        RECT  210.16 119.84 212.16 119.88 ;
        RECT  210.16 0 212.16 0.04 ;
        RECT  210.16 0 212.16 119.88 ;
        RECT  204.16 119.84 206.16 119.88 ;
        RECT  204.16 0 206.16 0.04 ;
        RECT  204.16 0 206.16 119.88 ;
        RECT  198.16 119.84 200.16 119.88 ;
        RECT  198.16 0 200.16 0.04 ;
        RECT  198.16 0 200.16 119.88 ;
        RECT  192.16 119.84 194.16 119.88 ;
        RECT  192.16 0 194.16 0.04 ;
        RECT  192.16 0 194.16 119.88 ;
        RECT  186.16 119.84 188.16 119.88 ;
        RECT  186.16 0 188.16 0.04 ;
        RECT  186.16 0 188.16 119.88 ;
        RECT  180.16 119.84 182.16 119.88 ;
        RECT  180.16 0 182.16 0.04 ;
        RECT  180.16 0 182.16 119.88 ;
        RECT  174.16 119.84 176.16 119.88 ;
        RECT  174.16 0 176.16 0.04 ;
        RECT  174.16 0 176.16 119.88 ;
        RECT  168.16 119.84 170.16 119.88 ;
        RECT  168.16 0 170.16 0.04 ;
        RECT  168.16 0 170.16 119.88 ;
        RECT  162.16 119.84 164.16 119.88 ;
        RECT  162.16 0 164.16 0.04 ;
        RECT  162.16 0 164.16 119.88 ;
        RECT  156.16 119.84 158.16 119.88 ;
        RECT  156.16 0 158.16 0.04 ;
        RECT  156.16 0 158.16 119.88 ;
        RECT  150.16 119.84 152.16 119.88 ;
        RECT  150.16 0 152.16 0.04 ;
        RECT  150.16 0 152.16 119.88 ;
        RECT  144.16 119.84 146.16 119.88 ;
        RECT  144.16 0 146.16 0.04 ;
        RECT  144.16 0 146.16 119.88 ;
        RECT  138.16 119.84 140.16 119.88 ;
        RECT  138.16 0 140.16 0.04 ;
        RECT  138.16 0 140.16 119.88 ;
        RECT  132.16 119.84 134.16 119.88 ;
        RECT  132.16 0 134.16 0.04 ;
        RECT  132.16 0 134.16 119.88 ;
        RECT  126.16 119.84 128.16 119.88 ;
        RECT  126.16 0 128.16 0.04 ;
        RECT  126.16 0 128.16 119.88 ;
        RECT  120.16 119.84 122.16 119.88 ;
        RECT  120.16 0 122.16 0.04 ;
        RECT  120.16 0 122.16 119.88 ;
        RECT  114.16 119.84 116.16 119.88 ;
        RECT  114.16 0 116.16 0.04 ;
        RECT  114.16 0 116.16 119.88 ;
        RECT  108.16 119.84 110.16 119.88 ;
        RECT  108.16 0 110.16 0.04 ;
        RECT  108.16 0 110.16 119.88 ;
        RECT  102.16 119.84 104.16 119.88 ;
        RECT  102.16 0 104.16 0.04 ;
        RECT  102.16 0 104.16 119.88 ;
        RECT  96.16 119.84 98.16 119.88 ;
        RECT  96.16 0 98.16 0.04 ;
        RECT  96.16 0 98.16 119.88 ;
        RECT  90.16 119.84 92.16 119.88 ;
        RECT  90.16 0 92.16 0.04 ;
        RECT  90.16 0 92.16 119.88 ;
        RECT  84.16 119.84 86.16 119.88 ;
        RECT  84.16 0 86.16 0.04 ;
        RECT  84.16 0 86.16 119.88 ;
        RECT  78.16 119.84 80.16 119.88 ;
        RECT  78.16 0 80.16 0.04 ;
        RECT  78.16 0 80.16 119.88 ;
        RECT  72.16 119.84 74.16 119.88 ;
        RECT  72.16 0 74.16 0.04 ;
        RECT  72.16 0 74.16 119.88 ;
        RECT  66.16 119.84 68.16 119.88 ;
        RECT  66.16 0 68.16 0.04 ;
        RECT  66.16 0 68.16 119.88 ;
        RECT  60.16 119.84 62.16 119.88 ;
        RECT  60.16 0 62.16 0.04 ;
        RECT  60.16 0 62.16 119.88 ;
        RECT  54.16 119.84 56.16 119.88 ;
        RECT  54.16 0 56.16 0.04 ;
        RECT  54.16 0 56.16 119.88 ;
        RECT  48.16 119.84 50.16 119.88 ;
        RECT  48.16 0 50.16 0.04 ;
        RECT  48.16 0 50.16 119.88 ;
        RECT  42.16 119.84 44.16 119.88 ;
        RECT  42.16 0 44.16 0.04 ;
        RECT  42.16 0 44.16 119.88 ;
        RECT  36.16 119.84 38.16 119.88 ;
        RECT  36.16 0 38.16 0.04 ;
        RECT  36.16 0 38.16 119.88 ;
        RECT  30.16 119.84 32.16 119.88 ;
        RECT  30.16 0 32.16 0.04 ;
        RECT  30.16 0 32.16 119.88 ;
        RECT  24.16 119.84 26.16 119.88 ;
        RECT  24.16 0 26.16 0.04 ;
        RECT  24.16 0 26.16 119.88 ;
        RECT  18.16 119.84 20.16 119.88 ;
        RECT  18.16 0 20.16 0.04 ;
        RECT  18.16 0 20.16 119.88 ;
        RECT  12.16 119.84 14.16 119.88 ;
        RECT  12.16 0 14.16 0.04 ;
        RECT  12.16 0 14.16 119.88 ;
        RECT  6.16 119.84 8.16 119.88 ;
        RECT  6.16 0 8.16 0.04 ;
        RECT  6.16 0 8.16 119.88 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  0 0 239.76 119.88 ;
    LAYER LVTP ;
     RECT  0 0 239.76 119.88 ;
    LAYER SLVTN ;
     RECT  0 0 239.76 119.88 ;
    LAYER SLVTP ;
     RECT  0 0 239.76 119.88 ;
    LAYER M1 ;
     RECT  0 0 239.76 119.88 ;
    LAYER M2 ;
     RECT  0 0 239.76 119.88 ;
    LAYER M3 ;
     RECT  0 0 239.76 119.88 ;
    LAYER M4 ;
     RECT  0 0 239.76 119.88 ;
    LAYER M5 ;
     RECT  0 0 239.76 119.88 ;
    LAYER M6 ;
     RECT  0 0 239.76 119.88 ;
    LAYER M7 ;
     RECT  0 0 21.78 119.88 ;
     RECT  41.4 0 80.64 119.88 ;
     RECT  100.26 0 139.5 119.88 ;
     RECT  159.12 0 198.36 119.88 ;
     RECT  217.98 0 239.76 119.88 ;
    LAYER M8 ;
     RECT  0 0 239.76 119.88 ;
    LAYER M9 ;
     RECT  0 0 239.76 119.88 ;
  END
END eq_engine
END LIBRARY
