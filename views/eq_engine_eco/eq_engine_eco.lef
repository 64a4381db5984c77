VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO eq_engine
  FOREIGN eq_engine 0 0 ;
  CLASS BLOCK ;
  SIZE 241.92 BY 120.96 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  136.176 120.72 136.2 120.96 ;
    END
  END clk
  PIN in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.696 0.24 3.72 ;
    END
  END in_data[0]
  PIN in_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 17.424 0.24 17.448 ;
    END
  END in_data[10]
  PIN in_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 18.672 0.24 18.696 ;
    END
  END in_data[11]
  PIN in_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 19.92 0.24 19.944 ;
    END
  END in_data[12]
  PIN in_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 21.168 0.24 21.192 ;
    END
  END in_data[13]
  PIN in_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 22.416 0.24 22.44 ;
    END
  END in_data[14]
  PIN in_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 23.664 0.24 23.688 ;
    END
  END in_data[15]
  PIN in_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 26.16 0.24 26.184 ;
    END
  END in_data[16]
  PIN in_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 27.408 0.24 27.432 ;
    END
  END in_data[17]
  PIN in_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 28.656 0.24 28.68 ;
    END
  END in_data[18]
  PIN in_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 29.904 0.24 29.928 ;
    END
  END in_data[19]
  PIN in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.944 0.24 4.968 ;
    END
  END in_data[1]
  PIN in_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 31.152 0.24 31.176 ;
    END
  END in_data[20]
  PIN in_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 32.4 0.24 32.424 ;
    END
  END in_data[21]
  PIN in_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 33.648 0.24 33.672 ;
    END
  END in_data[22]
  PIN in_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 34.896 0.24 34.92 ;
    END
  END in_data[23]
  PIN in_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 36.144 0.24 36.168 ;
    END
  END in_data[24]
  PIN in_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 37.392 0.24 37.416 ;
    END
  END in_data[25]
  PIN in_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 39.888 0.24 39.912 ;
    END
  END in_data[26]
  PIN in_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.136 0.24 41.16 ;
    END
  END in_data[27]
  PIN in_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42.384 0.24 42.408 ;
    END
  END in_data[28]
  PIN in_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.632 0.24 43.656 ;
    END
  END in_data[29]
  PIN in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 6.192 0.24 6.216 ;
    END
  END in_data[2]
  PIN in_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.88 0.24 44.904 ;
    END
  END in_data[30]
  PIN in_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 46.128 0.24 46.152 ;
    END
  END in_data[31]
  PIN in_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 47.376 0.24 47.4 ;
    END
  END in_data[32]
  PIN in_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.624 0.24 48.648 ;
    END
  END in_data[33]
  PIN in_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.872 0.24 49.896 ;
    END
  END in_data[34]
  PIN in_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.12 0.24 51.144 ;
    END
  END in_data[35]
  PIN in_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.368 0.24 52.392 ;
    END
  END in_data[36]
  PIN in_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.864 0.24 54.888 ;
    END
  END in_data[37]
  PIN in_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.112 0.24 56.136 ;
    END
  END in_data[38]
  PIN in_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.36 0.24 57.384 ;
    END
  END in_data[39]
  PIN in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 7.44 0.24 7.464 ;
    END
  END in_data[3]
  PIN in_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.6 0.24 63.624 ;
    END
  END in_data[40]
  PIN in_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 64.848 0.24 64.872 ;
    END
  END in_data[41]
  PIN in_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 66.096 0.24 66.12 ;
    END
  END in_data[42]
  PIN in_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.592 0.24 68.616 ;
    END
  END in_data[43]
  PIN in_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.84 0.24 69.864 ;
    END
  END in_data[44]
  PIN in_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.088 0.24 71.112 ;
    END
  END in_data[45]
  PIN in_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.336 0.24 72.36 ;
    END
  END in_data[46]
  PIN in_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.584 0.24 73.608 ;
    END
  END in_data[47]
  PIN in_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.832 0.24 74.856 ;
    END
  END in_data[48]
  PIN in_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.08 0.24 76.104 ;
    END
  END in_data[49]
  PIN in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 8.688 0.24 8.712 ;
    END
  END in_data[4]
  PIN in_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.328 0.24 77.352 ;
    END
  END in_data[50]
  PIN in_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.576 0.24 78.6 ;
    END
  END in_data[51]
  PIN in_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.824 0.24 79.848 ;
    END
  END in_data[52]
  PIN in_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.072 0.24 81.096 ;
    END
  END in_data[53]
  PIN in_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 83.568 0.24 83.592 ;
    END
  END in_data[54]
  PIN in_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 84.816 0.24 84.84 ;
    END
  END in_data[55]
  PIN in_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 86.064 0.24 86.088 ;
    END
  END in_data[56]
  PIN in_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 87.312 0.24 87.336 ;
    END
  END in_data[57]
  PIN in_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.56 0.24 88.584 ;
    END
  END in_data[58]
  PIN in_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.808 0.24 89.832 ;
    END
  END in_data[59]
  PIN in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 11.184 0.24 11.208 ;
    END
  END in_data[5]
  PIN in_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 91.056 0.24 91.08 ;
    END
  END in_data[60]
  PIN in_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 92.304 0.24 92.328 ;
    END
  END in_data[61]
  PIN in_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 93.552 0.24 93.576 ;
    END
  END in_data[62]
  PIN in_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 94.8 0.24 94.824 ;
    END
  END in_data[63]
  PIN in_data[64]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 97.296 0.24 97.32 ;
    END
  END in_data[64]
  PIN in_data[65]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 98.544 0.24 98.568 ;
    END
  END in_data[65]
  PIN in_data[66]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 99.792 0.24 99.816 ;
    END
  END in_data[66]
  PIN in_data[67]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 101.04 0.24 101.064 ;
    END
  END in_data[67]
  PIN in_data[68]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 102.288 0.24 102.312 ;
    END
  END in_data[68]
  PIN in_data[69]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 103.536 0.24 103.56 ;
    END
  END in_data[69]
  PIN in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 12.432 0.24 12.456 ;
    END
  END in_data[6]
  PIN in_data[70]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 104.784 0.24 104.808 ;
    END
  END in_data[70]
  PIN in_data[71]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 106.032 0.24 106.056 ;
    END
  END in_data[71]
  PIN in_data[72]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 107.28 0.24 107.304 ;
    END
  END in_data[72]
  PIN in_data[73]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 108.528 0.24 108.552 ;
    END
  END in_data[73]
  PIN in_data[74]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 109.776 0.24 109.8 ;
    END
  END in_data[74]
  PIN in_data[75]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 112.272 0.24 112.296 ;
    END
  END in_data[75]
  PIN in_data[76]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 113.52 0.24 113.544 ;
    END
  END in_data[76]
  PIN in_data[77]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 114.768 0.24 114.792 ;
    END
  END in_data[77]
  PIN in_data[78]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 116.016 0.24 116.04 ;
    END
  END in_data[78]
  PIN in_data[79]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 117.264 0.24 117.288 ;
    END
  END in_data[79]
  PIN in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 13.68 0.24 13.704 ;
    END
  END in_data[7]
  PIN in_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.928 0.24 14.952 ;
    END
  END in_data[8]
  PIN in_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 16.176 0.24 16.2 ;
    END
  END in_data[9]
  PIN in_type
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.856 0.24 59.88 ;
    END
  END in_type
  PIN in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.608 0.24 58.632 ;
    END
  END in_valid
  PIN out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.68 3.024 241.92 3.048 ;
    END
  END out_data[0]
  PIN out_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.68 27.216 241.92 27.24 ;
    END
  END out_data[10]
  PIN out_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.68 29.232 241.92 29.256 ;
    END
  END out_data[11]
  PIN out_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.68 31.248 241.92 31.272 ;
    END
  END out_data[12]
  PIN out_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.68 33.264 241.92 33.288 ;
    END
  END out_data[13]
  PIN out_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.68 35.28 241.92 35.304 ;
    END
  END out_data[14]
  PIN out_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.68 37.296 241.92 37.32 ;
    END
  END out_data[15]
  PIN out_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.68 41.328 241.92 41.352 ;
    END
  END out_data[16]
  PIN out_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.68 43.344 241.92 43.368 ;
    END
  END out_data[17]
  PIN out_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.68 45.36 241.92 45.384 ;
    END
  END out_data[18]
  PIN out_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.68 47.376 241.92 47.4 ;
    END
  END out_data[19]
  PIN out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.68 5.04 241.92 5.064 ;
    END
  END out_data[1]
  PIN out_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.68 49.392 241.92 49.416 ;
    END
  END out_data[20]
  PIN out_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.68 51.408 241.92 51.432 ;
    END
  END out_data[21]
  PIN out_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.68 55.44 241.92 55.464 ;
    END
  END out_data[22]
  PIN out_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.68 57.456 241.92 57.48 ;
    END
  END out_data[23]
  PIN out_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.68 63.504 241.92 63.528 ;
    END
  END out_data[24]
  PIN out_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.68 65.52 241.92 65.544 ;
    END
  END out_data[25]
  PIN out_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.68 69.552 241.92 69.576 ;
    END
  END out_data[26]
  PIN out_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.68 71.568 241.92 71.592 ;
    END
  END out_data[27]
  PIN out_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.68 73.584 241.92 73.608 ;
    END
  END out_data[28]
  PIN out_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.68 75.6 241.92 75.624 ;
    END
  END out_data[29]
  PIN out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.68 7.056 241.92 7.08 ;
    END
  END out_data[2]
  PIN out_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.68 77.616 241.92 77.64 ;
    END
  END out_data[30]
  PIN out_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.68 79.632 241.92 79.656 ;
    END
  END out_data[31]
  PIN out_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.68 83.664 241.92 83.688 ;
    END
  END out_data[32]
  PIN out_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.68 85.68 241.92 85.704 ;
    END
  END out_data[33]
  PIN out_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.68 87.696 241.92 87.72 ;
    END
  END out_data[34]
  PIN out_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.68 89.712 241.92 89.736 ;
    END
  END out_data[35]
  PIN out_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.68 91.728 241.92 91.752 ;
    END
  END out_data[36]
  PIN out_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.68 93.744 241.92 93.768 ;
    END
  END out_data[37]
  PIN out_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.68 95.76 241.92 95.784 ;
    END
  END out_data[38]
  PIN out_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.68 99.792 241.92 99.816 ;
    END
  END out_data[39]
  PIN out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.68 11.088 241.92 11.112 ;
    END
  END out_data[3]
  PIN out_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.68 101.808 241.92 101.832 ;
    END
  END out_data[40]
  PIN out_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.68 103.824 241.92 103.848 ;
    END
  END out_data[41]
  PIN out_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.68 105.84 241.92 105.864 ;
    END
  END out_data[42]
  PIN out_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.68 107.856 241.92 107.88 ;
    END
  END out_data[43]
  PIN out_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.68 109.872 241.92 109.896 ;
    END
  END out_data[44]
  PIN out_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.68 113.904 241.92 113.928 ;
    END
  END out_data[45]
  PIN out_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.68 115.92 241.92 115.944 ;
    END
  END out_data[46]
  PIN out_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.68 117.936 241.92 117.96 ;
    END
  END out_data[47]
  PIN out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.68 13.104 241.92 13.128 ;
    END
  END out_data[4]
  PIN out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.68 15.12 241.92 15.144 ;
    END
  END out_data[5]
  PIN out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.68 17.136 241.92 17.16 ;
    END
  END out_data[6]
  PIN out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.68 19.152 241.92 19.176 ;
    END
  END out_data[7]
  PIN out_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.68 21.168 241.92 21.192 ;
    END
  END out_data[8]
  PIN out_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.68 25.2 241.92 25.224 ;
    END
  END out_data[9]
  PIN out_type
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.68 61.488 241.92 61.512 ;
    END
  END out_type
  PIN out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.68 59.472 241.92 59.496 ;
    END
  END out_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.104 0.24 61.128 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.352 0.24 62.376 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 9.936 0.24 9.96 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 24.912 0.24 24.936 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 38.64 0.24 38.664 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.616 0.24 53.64 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.344 0.24 67.368 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.32 0.24 82.344 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 96.048 0.24 96.072 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 111.024 0.24 111.048 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.68 9.072 241.92 9.096 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.68 23.184 241.92 23.208 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.68 39.312 241.92 39.336 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.68 53.424 241.92 53.448 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.68 67.536 241.92 67.56 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.68 81.648 241.92 81.672 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.68 97.776 241.92 97.8 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.68 111.888 241.92 111.912 ;
    END
  END scan_out[7]
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  237.16 120.92 239.16 120.96 ;
        RECT  237.16 0 239.16 0.04 ;
        RECT  237.16 0 239.16 120.96 ;
        RECT  231.16 120.92 233.16 120.96 ;
        RECT  231.16 0 233.16 0.04 ;
        RECT  231.16 0 233.16 120.96 ;
        RECT  225.16 120.92 227.16 120.96 ;
        RECT  225.16 0 227.16 0.04 ;
        RECT  225.16 0 227.16 120.96 ;
        RECT  219.16 120.92 221.16 120.96 ;
        RECT  219.16 0 221.16 0.04 ;
        RECT  219.16 0 221.16 120.96 ;
        RECT  213.16 120.92 215.16 120.96 ;
        RECT  213.16 0 215.16 0.04 ;
        RECT  213.16 0 215.16 120.96 ;
        RECT  207.16 120.92 209.16 120.96 ;
        RECT  207.16 0 209.16 0.04 ;
        RECT  207.16 0 209.16 120.96 ;
        RECT  201.16 120.92 203.16 120.96 ;
        RECT  201.16 0 203.16 0.04 ;
        RECT  201.16 0 203.16 120.96 ;
        RECT  195.16 120.92 197.16 120.96 ;
        RECT  195.16 0 197.16 0.04 ;
        RECT  195.16 0 197.16 120.96 ;
        RECT  189.16 120.92 191.16 120.96 ;
        RECT  189.16 0 191.16 0.04 ;
        RECT  189.16 0 191.16 120.96 ;
        RECT  183.16 120.92 185.16 120.96 ;
        RECT  183.16 0 185.16 0.04 ;
        RECT  183.16 0 185.16 120.96 ;
        RECT  177.16 120.92 179.16 120.96 ;
        RECT  177.16 0 179.16 0.04 ;
        RECT  177.16 0 179.16 120.96 ;
        RECT  171.16 120.92 173.16 120.96 ;
        RECT  171.16 0 173.16 0.04 ;
        RECT  171.16 0 173.16 120.96 ;
        RECT  165.16 120.92 167.16 120.96 ;
        RECT  165.16 0 167.16 0.04 ;
        RECT  165.16 0 167.16 120.96 ;
        RECT  159.16 120.92 161.16 120.96 ;
        RECT  159.16 0 161.16 0.04 ;
        RECT  159.16 0 161.16 120.96 ;
        RECT  153.16 120.92 155.16 120.96 ;
        RECT  153.16 0 155.16 0.04 ;
        RECT  153.16 0 155.16 120.96 ;
        RECT  147.16 120.92 149.16 120.96 ;
        RECT  147.16 0 149.16 0.04 ;
        RECT  147.16 0 149.16 120.96 ;
        RECT  141.16 120.92 143.16 120.96 ;
        RECT  141.16 0 143.16 0.04 ;
        RECT  141.16 0 143.16 120.96 ;
        RECT  135.16 120.92 137.16 120.96 ;
        RECT  135.16 0 137.16 0.04 ;
        RECT  135.16 0 137.16 120.96 ;
        RECT  129.16 120.92 131.16 120.96 ;
        RECT  129.16 0 131.16 0.04 ;
        RECT  129.16 0 131.16 120.96 ;
        RECT  123.16 120.92 125.16 120.96 ;
        RECT  123.16 0 125.16 0.04 ;
        RECT  123.16 0 125.16 120.96 ;
        RECT  117.16 120.92 119.16 120.96 ;
        RECT  117.16 0 119.16 0.04 ;
        RECT  117.16 0 119.16 120.96 ;
        RECT  111.16 120.92 113.16 120.96 ;
        RECT  111.16 0 113.16 0.04 ;
        RECT  111.16 0 113.16 120.96 ;
        RECT  105.16 120.92 107.16 120.96 ;
        RECT  105.16 0 107.16 0.04 ;
        RECT  105.16 0 107.16 120.96 ;
        RECT  99.16 120.92 101.16 120.96 ;
        RECT  99.16 0 101.16 0.04 ;
        RECT  99.16 0 101.16 120.96 ;
        RECT  93.16 120.92 95.16 120.96 ;
        RECT  93.16 0 95.16 0.04 ;
        RECT  93.16 0 95.16 120.96 ;
        RECT  87.16 120.92 89.16 120.96 ;
        RECT  87.16 0 89.16 0.04 ;
        RECT  87.16 0 89.16 120.96 ;
        RECT  81.16 120.92 83.16 120.96 ;
        RECT  81.16 0 83.16 0.04 ;
        RECT  81.16 0 83.16 120.96 ;
        RECT  75.16 120.92 77.16 120.96 ;
        RECT  75.16 0 77.16 0.04 ;
        RECT  75.16 0 77.16 120.96 ;
        RECT  69.16 120.92 71.16 120.96 ;
        RECT  69.16 0 71.16 0.04 ;
        RECT  69.16 0 71.16 120.96 ;
        RECT  63.16 120.92 65.16 120.96 ;
        RECT  63.16 0 65.16 0.04 ;
        RECT  63.16 0 65.16 120.96 ;
        RECT  57.16 120.92 59.16 120.96 ;
        RECT  57.16 0 59.16 0.04 ;
        RECT  57.16 0 59.16 120.96 ;
        RECT  51.16 120.92 53.16 120.96 ;
        RECT  51.16 0 53.16 0.04 ;
        RECT  51.16 0 53.16 120.96 ;
        RECT  45.16 120.92 47.16 120.96 ;
        RECT  45.16 0 47.16 0.04 ;
        RECT  45.16 0 47.16 120.96 ;
        RECT  39.16 120.92 41.16 120.96 ;
        RECT  39.16 0 41.16 0.04 ;
        RECT  39.16 0 41.16 120.96 ;
        RECT  33.16 120.92 35.16 120.96 ;
        RECT  33.16 0 35.16 0.04 ;
        RECT  33.16 0 35.16 120.96 ;
        RECT  27.16 120.92 29.16 120.96 ;
        RECT  27.16 0 29.16 0.04 ;
        RECT  27.16 0 29.16 120.96 ;
        RECT  21.16 120.92 23.16 120.96 ;
        RECT  21.16 0 23.16 0.04 ;
        RECT  21.16 0 23.16 120.96 ;
        RECT  15.16 120.92 17.16 120.96 ;
        RECT  15.16 0 17.16 0.04 ;
        RECT  15.16 0 17.16 120.96 ;
        RECT  9.16 120.92 11.16 120.96 ;
        RECT  9.16 0 11.16 0.04 ;
        RECT  9.16 0 11.16 120.96 ;
        RECT  3.16 120.92 5.16 120.96 ;
        RECT  3.16 0 5.16 0.04 ;
        RECT  3.16 0 5.16 120.96 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  234.16 120.92 236.16 120.96 ;
        RECT  234.16 0 236.16 0.04 ;
        RECT  234.16 0 236.16 120.96 ;
        RECT  228.16 120.92 230.16 120.96 ;
        RECT  228.16 0 230.16 0.04 ;
        RECT  228.16 0 230.16 120.96 ;
        RECT  222.16 120.92 224.16 120.96 ;
        RECT  222.16 0 224.16 0.04 ;
        RECT  222.16 0 224.16 120.96 ;
        RECT  216.16 120.92 218.16 120.96 ;
        RECT  216.16 0 218.16 0.04 ;
        RECT  216.16 0 218.16 120.96 ;
        RECT  210.16 120.92 212.16 120.96 ;
        RECT  210.16 0 212.16 0.04 ;
        RECT  210.16 0 212.16 120.96 ;
        RECT  204.16 120.92 206.16 120.96 ;
        RECT  204.16 0 206.16 0.04 ;
        RECT  204.16 0 206.16 120.96 ;
        RECT  198.16 120.92 200.16 120.96 ;
        RECT  198.16 0 200.16 0.04 ;
        RECT  198.16 0 200.16 120.96 ;
        RECT  192.16 120.92 194.16 120.96 ;
        RECT  192.16 0 194.16 0.04 ;
        RECT  192.16 0 194.16 120.96 ;
        RECT  186.16 120.92 188.16 120.96 ;
        RECT  186.16 0 188.16 0.04 ;
        RECT  186.16 0 188.16 120.96 ;
        RECT  180.16 120.92 182.16 120.96 ;
        RECT  180.16 0 182.16 0.04 ;
        RECT  180.16 0 182.16 120.96 ;
        RECT  174.16 120.92 176.16 120.96 ;
        RECT  174.16 0 176.16 0.04 ;
        RECT  174.16 0 176.16 120.96 ;
        RECT  168.16 120.92 170.16 120.96 ;
        RECT  168.16 0 170.16 0.04 ;
        RECT  168.16 0 170.16 120.96 ;
        RECT  162.16 120.92 164.16 120.96 ;
        RECT  162.16 0 164.16 0.04 ;
        RECT  162.16 0 164.16 120.96 ;
        RECT  156.16 120.92 158.16 120.96 ;
        RECT  156.16 0 158.16 0.04 ;
        RECT  156.16 0 158.16 120.96 ;
        RECT  150.16 120.92 152.16 120.96 ;
        RECT  150.16 0 152.16 0.04 ;
        RECT  150.16 0 152.16 120.96 ;
        RECT  144.16 120.92 146.16 120.96 ;
        RECT  144.16 0 146.16 0.04 ;
        RECT  144.16 0 146.16 120.96 ;
        RECT  138.16 120.92 140.16 120.96 ;
        RECT  138.16 0 140.16 0.04 ;
        RECT  138.16 0 140.16 120.96 ;
        RECT  132.16 120.92 134.16 120.96 ;
        RECT  132.16 0 134.16 0.04 ;
        RECT  132.16 0 134.16 120.96 ;
        RECT  126.16 120.92 128.16 120.96 ;
        RECT  126.16 0 128.16 0.04 ;
        RECT  126.16 0 128.16 120.96 ;
        RECT  120.16 120.92 122.16 120.96 ;
        RECT  120.16 0 122.16 0.04 ;
        RECT  120.16 0 122.16 120.96 ;
        RECT  114.16 120.92 116.16 120.96 ;
        RECT  114.16 0 116.16 0.04 ;
        RECT  114.16 0 116.16 120.96 ;
        RECT  108.16 120.92 110.16 120.96 ;
        RECT  108.16 0 110.16 0.04 ;
        RECT  108.16 0 110.16 120.96 ;
        RECT  102.16 120.92 104.16 120.96 ;
        RECT  102.16 0 104.16 0.04 ;
        RECT  102.16 0 104.16 120.96 ;
        RECT  96.16 120.92 98.16 120.96 ;
        RECT  96.16 0 98.16 0.04 ;
        RECT  96.16 0 98.16 120.96 ;
        RECT  90.16 120.92 92.16 120.96 ;
        RECT  90.16 0 92.16 0.04 ;
        RECT  90.16 0 92.16 120.96 ;
        RECT  84.16 120.92 86.16 120.96 ;
        RECT  84.16 0 86.16 0.04 ;
        RECT  84.16 0 86.16 120.96 ;
        RECT  78.16 120.92 80.16 120.96 ;
        RECT  78.16 0 80.16 0.04 ;
        RECT  78.16 0 80.16 120.96 ;
        RECT  72.16 120.92 74.16 120.96 ;
        RECT  72.16 0 74.16 0.04 ;
        RECT  72.16 0 74.16 120.96 ;
        RECT  66.16 120.92 68.16 120.96 ;
        RECT  66.16 0 68.16 0.04 ;
        RECT  66.16 0 68.16 120.96 ;
        RECT  60.16 120.92 62.16 120.96 ;
        RECT  60.16 0 62.16 0.04 ;
        RECT  60.16 0 62.16 120.96 ;
        RECT  54.16 120.92 56.16 120.96 ;
        RECT  54.16 0 56.16 0.04 ;
        RECT  54.16 0 56.16 120.96 ;
        RECT  48.16 120.92 50.16 120.96 ;
        RECT  48.16 0 50.16 0.04 ;
        RECT  48.16 0 50.16 120.96 ;
        RECT  42.16 120.92 44.16 120.96 ;
        RECT  42.16 0 44.16 0.04 ;
        RECT  42.16 0 44.16 120.96 ;
        RECT  36.16 120.92 38.16 120.96 ;
        RECT  36.16 0 38.16 0.04 ;
        RECT  36.16 0 38.16 120.96 ;
        RECT  30.16 120.92 32.16 120.96 ;
        RECT  30.16 0 32.16 0.04 ;
        RECT  30.16 0 32.16 120.96 ;
        RECT  24.16 120.92 26.16 120.96 ;
        RECT  24.16 0 26.16 0.04 ;
        RECT  24.16 0 26.16 120.96 ;
        RECT  18.16 120.92 20.16 120.96 ;
        RECT  18.16 0 20.16 0.04 ;
        RECT  18.16 0 20.16 120.96 ;
        RECT  12.16 120.92 14.16 120.96 ;
        RECT  12.16 0 14.16 0.04 ;
        RECT  12.16 0 14.16 120.96 ;
        RECT  6.16 120.92 8.16 120.96 ;
        RECT  6.16 0 8.16 0.04 ;
        RECT  6.16 0 8.16 120.96 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  0 0 241.92 120.96 ;
    LAYER LVTP ;
     RECT  0 0 241.92 120.96 ;
    LAYER SLVTN ;
     RECT  0 0 241.92 120.96 ;
    LAYER SLVTP ;
     RECT  0 0 241.92 120.96 ;
    LAYER M1 ;
     RECT  0 0 241.92 120.96 ;
    LAYER M2 ;
     RECT  0 0 241.92 120.96 ;
    LAYER M3 ;
     RECT  0 0 241.92 120.96 ;
    LAYER M4 ;
     RECT  0 0 241.92 120.96 ;
    LAYER M5 ;
     RECT  0 0 241.92 120.96 ;
    LAYER M6 ;
     RECT  0 0 241.92 120.96 ;
    LAYER M7 ;
     RECT  0 0 21.96 120.96 ;
     RECT  41.76 0 81.36 120.96 ;
     RECT  101.16 0 140.76 120.96 ;
     RECT  160.56 0 200.16 120.96 ;
     RECT  219.96 0 241.92 120.96 ;
    LAYER M8 ;
     RECT  0 0 241.92 120.96 ;
    LAYER M9 ;
     RECT  0 0 241.92 120.96 ;
  END
END eq_engine
END LIBRARY
