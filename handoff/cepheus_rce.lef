# cepheus_rce abstract, written by flow/handoff_lef.tcl from the final database
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO cepheus_rce
  FOREIGN cepheus_rce 0 0 ;
  CLASS BLOCK ;
  SIZE 464.454 BY 94.77 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  1.08 88.233 463.374 88.521 ;
        RECT  1.08 82.833 463.374 83.121 ;
        RECT  1.08 77.433 463.374 77.721 ;
        RECT  1.08 72.033 463.374 72.321 ;
        RECT  1.08 66.633 463.374 66.921 ;
        RECT  1.08 61.233 463.374 61.521 ;
        RECT  1.08 55.833 463.374 56.121 ;
        RECT  1.08 50.433 463.374 50.721 ;
        RECT  1.08 45.033 463.374 45.321 ;
        RECT  1.08 39.633 463.374 39.921 ;
        RECT  1.08 34.233 463.374 34.521 ;
        RECT  1.08 28.833 463.374 29.121 ;
        RECT  1.08 23.433 463.374 23.721 ;
        RECT  1.08 18.033 463.374 18.321 ;
        RECT  1.08 12.633 463.374 12.921 ;
        RECT  1.08 7.233 463.374 7.521 ;
        RECT  1.08 1.833 463.374 2.121 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  1.08 93.249 463.374 93.537 ;
        RECT  1.08 87.849 463.374 88.137 ;
        RECT  1.08 82.449 463.374 82.737 ;
        RECT  1.08 77.049 463.374 77.337 ;
        RECT  1.08 71.649 463.374 71.937 ;
        RECT  1.08 66.249 463.374 66.537 ;
        RECT  1.08 60.849 463.374 61.137 ;
        RECT  1.08 55.449 463.374 55.737 ;
        RECT  1.08 50.049 463.374 50.337 ;
        RECT  1.08 44.649 463.374 44.937 ;
        RECT  1.08 39.249 463.374 39.537 ;
        RECT  1.08 33.849 463.374 34.137 ;
        RECT  1.08 28.449 463.374 28.737 ;
        RECT  1.08 23.049 463.374 23.337 ;
        RECT  1.08 17.649 463.374 17.937 ;
        RECT  1.08 12.249 463.374 12.537 ;
        RECT  1.08 6.849 463.374 7.137 ;
        RECT  1.08 1.449 463.374 1.737 ;
    END
  END VSS
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.928 0.24 74.952 ;
    END
  END clk
  PIN ft_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 27.584 0.24 27.616 ;
    END
  END ft_in_data[0]
  PIN ft_in_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 31.872 0.24 31.904 ;
    END
  END ft_in_data[10]
  PIN ft_in_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 32.32 0.24 32.352 ;
    END
  END ft_in_data[11]
  PIN ft_in_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 32.704 0.24 32.736 ;
    END
  END ft_in_data[12]
  PIN ft_in_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 33.152 0.24 33.184 ;
    END
  END ft_in_data[13]
  PIN ft_in_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 33.6 0.24 33.632 ;
    END
  END ft_in_data[14]
  PIN ft_in_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 34.048 0.24 34.08 ;
    END
  END ft_in_data[15]
  PIN ft_in_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 34.432 0.24 34.464 ;
    END
  END ft_in_data[16]
  PIN ft_in_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 34.88 0.24 34.912 ;
    END
  END ft_in_data[17]
  PIN ft_in_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 35.328 0.24 35.36 ;
    END
  END ft_in_data[18]
  PIN ft_in_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 35.776 0.24 35.808 ;
    END
  END ft_in_data[19]
  PIN ft_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 27.968 0.24 28 ;
    END
  END ft_in_data[1]
  PIN ft_in_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 36.16 0.24 36.192 ;
    END
  END ft_in_data[20]
  PIN ft_in_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 36.608 0.24 36.64 ;
    END
  END ft_in_data[21]
  PIN ft_in_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 37.056 0.24 37.088 ;
    END
  END ft_in_data[22]
  PIN ft_in_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 37.44 0.24 37.472 ;
    END
  END ft_in_data[23]
  PIN ft_in_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 37.888 0.24 37.92 ;
    END
  END ft_in_data[24]
  PIN ft_in_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 38.336 0.24 38.368 ;
    END
  END ft_in_data[25]
  PIN ft_in_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 38.784 0.24 38.816 ;
    END
  END ft_in_data[26]
  PIN ft_in_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 39.168 0.24 39.2 ;
    END
  END ft_in_data[27]
  PIN ft_in_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 39.616 0.24 39.648 ;
    END
  END ft_in_data[28]
  PIN ft_in_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 40.064 0.24 40.096 ;
    END
  END ft_in_data[29]
  PIN ft_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 28.416 0.24 28.448 ;
    END
  END ft_in_data[2]
  PIN ft_in_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 40.512 0.24 40.544 ;
    END
  END ft_in_data[30]
  PIN ft_in_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 40.896 0.24 40.928 ;
    END
  END ft_in_data[31]
  PIN ft_in_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 41.344 0.24 41.376 ;
    END
  END ft_in_data[32]
  PIN ft_in_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 41.792 0.24 41.824 ;
    END
  END ft_in_data[33]
  PIN ft_in_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 42.176 0.24 42.208 ;
    END
  END ft_in_data[34]
  PIN ft_in_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 42.624 0.24 42.656 ;
    END
  END ft_in_data[35]
  PIN ft_in_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 43.072 0.24 43.104 ;
    END
  END ft_in_data[36]
  PIN ft_in_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 43.52 0.24 43.552 ;
    END
  END ft_in_data[37]
  PIN ft_in_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 43.904 0.24 43.936 ;
    END
  END ft_in_data[38]
  PIN ft_in_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 44.352 0.24 44.384 ;
    END
  END ft_in_data[39]
  PIN ft_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 28.864 0.24 28.896 ;
    END
  END ft_in_data[3]
  PIN ft_in_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 44.8 0.24 44.832 ;
    END
  END ft_in_data[40]
  PIN ft_in_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 45.248 0.24 45.28 ;
    END
  END ft_in_data[41]
  PIN ft_in_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 45.632 0.24 45.664 ;
    END
  END ft_in_data[42]
  PIN ft_in_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 46.08 0.24 46.112 ;
    END
  END ft_in_data[43]
  PIN ft_in_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 46.528 0.24 46.56 ;
    END
  END ft_in_data[44]
  PIN ft_in_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 46.912 0.24 46.944 ;
    END
  END ft_in_data[45]
  PIN ft_in_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 47.36 0.24 47.392 ;
    END
  END ft_in_data[46]
  PIN ft_in_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 47.808 0.24 47.84 ;
    END
  END ft_in_data[47]
  PIN ft_in_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 48.256 0.24 48.288 ;
    END
  END ft_in_data[48]
  PIN ft_in_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 48.64 0.24 48.672 ;
    END
  END ft_in_data[49]
  PIN ft_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 29.312 0.24 29.344 ;
    END
  END ft_in_data[4]
  PIN ft_in_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 49.088 0.24 49.12 ;
    END
  END ft_in_data[50]
  PIN ft_in_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 49.536 0.24 49.568 ;
    END
  END ft_in_data[51]
  PIN ft_in_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 49.984 0.24 50.016 ;
    END
  END ft_in_data[52]
  PIN ft_in_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 50.368 0.24 50.4 ;
    END
  END ft_in_data[53]
  PIN ft_in_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 50.816 0.24 50.848 ;
    END
  END ft_in_data[54]
  PIN ft_in_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 51.264 0.24 51.296 ;
    END
  END ft_in_data[55]
  PIN ft_in_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 51.648 0.24 51.68 ;
    END
  END ft_in_data[56]
  PIN ft_in_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 52.096 0.24 52.128 ;
    END
  END ft_in_data[57]
  PIN ft_in_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 52.544 0.24 52.576 ;
    END
  END ft_in_data[58]
  PIN ft_in_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 52.992 0.24 53.024 ;
    END
  END ft_in_data[59]
  PIN ft_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 29.696 0.24 29.728 ;
    END
  END ft_in_data[5]
  PIN ft_in_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 53.376 0.24 53.408 ;
    END
  END ft_in_data[60]
  PIN ft_in_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 53.824 0.24 53.856 ;
    END
  END ft_in_data[61]
  PIN ft_in_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 54.272 0.24 54.304 ;
    END
  END ft_in_data[62]
  PIN ft_in_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 54.72 0.24 54.752 ;
    END
  END ft_in_data[63]
  PIN ft_in_data[64]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 55.104 0.24 55.136 ;
    END
  END ft_in_data[64]
  PIN ft_in_data[65]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 55.552 0.24 55.584 ;
    END
  END ft_in_data[65]
  PIN ft_in_data[66]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 56 0.24 56.032 ;
    END
  END ft_in_data[66]
  PIN ft_in_data[67]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 56.384 0.24 56.416 ;
    END
  END ft_in_data[67]
  PIN ft_in_data[68]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 56.832 0.24 56.864 ;
    END
  END ft_in_data[68]
  PIN ft_in_data[69]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 57.28 0.24 57.312 ;
    END
  END ft_in_data[69]
  PIN ft_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 30.144 0.24 30.176 ;
    END
  END ft_in_data[6]
  PIN ft_in_data[70]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 57.728 0.24 57.76 ;
    END
  END ft_in_data[70]
  PIN ft_in_data[71]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 58.112 0.24 58.144 ;
    END
  END ft_in_data[71]
  PIN ft_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 30.592 0.24 30.624 ;
    END
  END ft_in_data[7]
  PIN ft_in_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 31.04 0.24 31.072 ;
    END
  END ft_in_data[8]
  PIN ft_in_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 31.424 0.24 31.456 ;
    END
  END ft_in_data[9]
  PIN ft_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 58.56 0.24 58.592 ;
    END
  END ft_in_valid
  PIN ft_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 24.96 464.454 24.992 ;
    END
  END ft_out_data[0]
  PIN ft_out_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 28.16 464.454 28.192 ;
    END
  END ft_out_data[10]
  PIN ft_out_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 28.48 464.454 28.512 ;
    END
  END ft_out_data[11]
  PIN ft_out_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 28.8 464.454 28.832 ;
    END
  END ft_out_data[12]
  PIN ft_out_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 29.12 464.454 29.152 ;
    END
  END ft_out_data[13]
  PIN ft_out_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 29.44 464.454 29.472 ;
    END
  END ft_out_data[14]
  PIN ft_out_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 29.76 464.454 29.792 ;
    END
  END ft_out_data[15]
  PIN ft_out_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 30.08 464.454 30.112 ;
    END
  END ft_out_data[16]
  PIN ft_out_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 30.4 464.454 30.432 ;
    END
  END ft_out_data[17]
  PIN ft_out_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 30.72 464.454 30.752 ;
    END
  END ft_out_data[18]
  PIN ft_out_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 31.04 464.454 31.072 ;
    END
  END ft_out_data[19]
  PIN ft_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 25.28 464.454 25.312 ;
    END
  END ft_out_data[1]
  PIN ft_out_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 31.36 464.454 31.392 ;
    END
  END ft_out_data[20]
  PIN ft_out_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 31.68 464.454 31.712 ;
    END
  END ft_out_data[21]
  PIN ft_out_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 32 464.454 32.032 ;
    END
  END ft_out_data[22]
  PIN ft_out_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 32.32 464.454 32.352 ;
    END
  END ft_out_data[23]
  PIN ft_out_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 32.64 464.454 32.672 ;
    END
  END ft_out_data[24]
  PIN ft_out_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 32.96 464.454 32.992 ;
    END
  END ft_out_data[25]
  PIN ft_out_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 33.28 464.454 33.312 ;
    END
  END ft_out_data[26]
  PIN ft_out_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 33.6 464.454 33.632 ;
    END
  END ft_out_data[27]
  PIN ft_out_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 33.92 464.454 33.952 ;
    END
  END ft_out_data[28]
  PIN ft_out_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 34.24 464.454 34.272 ;
    END
  END ft_out_data[29]
  PIN ft_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 25.6 464.454 25.632 ;
    END
  END ft_out_data[2]
  PIN ft_out_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 34.56 464.454 34.592 ;
    END
  END ft_out_data[30]
  PIN ft_out_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 34.88 464.454 34.912 ;
    END
  END ft_out_data[31]
  PIN ft_out_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 35.2 464.454 35.232 ;
    END
  END ft_out_data[32]
  PIN ft_out_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 35.52 464.454 35.552 ;
    END
  END ft_out_data[33]
  PIN ft_out_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 35.84 464.454 35.872 ;
    END
  END ft_out_data[34]
  PIN ft_out_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 36.16 464.454 36.192 ;
    END
  END ft_out_data[35]
  PIN ft_out_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 36.48 464.454 36.512 ;
    END
  END ft_out_data[36]
  PIN ft_out_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 36.8 464.454 36.832 ;
    END
  END ft_out_data[37]
  PIN ft_out_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 37.12 464.454 37.152 ;
    END
  END ft_out_data[38]
  PIN ft_out_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 37.44 464.454 37.472 ;
    END
  END ft_out_data[39]
  PIN ft_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 25.92 464.454 25.952 ;
    END
  END ft_out_data[3]
  PIN ft_out_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 37.76 464.454 37.792 ;
    END
  END ft_out_data[40]
  PIN ft_out_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 38.08 464.454 38.112 ;
    END
  END ft_out_data[41]
  PIN ft_out_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 38.4 464.454 38.432 ;
    END
  END ft_out_data[42]
  PIN ft_out_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 38.72 464.454 38.752 ;
    END
  END ft_out_data[43]
  PIN ft_out_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 39.04 464.454 39.072 ;
    END
  END ft_out_data[44]
  PIN ft_out_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 39.36 464.454 39.392 ;
    END
  END ft_out_data[45]
  PIN ft_out_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 39.68 464.454 39.712 ;
    END
  END ft_out_data[46]
  PIN ft_out_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 40 464.454 40.032 ;
    END
  END ft_out_data[47]
  PIN ft_out_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 40.32 464.454 40.352 ;
    END
  END ft_out_data[48]
  PIN ft_out_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 40.64 464.454 40.672 ;
    END
  END ft_out_data[49]
  PIN ft_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 26.24 464.454 26.272 ;
    END
  END ft_out_data[4]
  PIN ft_out_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 40.96 464.454 40.992 ;
    END
  END ft_out_data[50]
  PIN ft_out_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 41.28 464.454 41.312 ;
    END
  END ft_out_data[51]
  PIN ft_out_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 41.6 464.454 41.632 ;
    END
  END ft_out_data[52]
  PIN ft_out_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 41.92 464.454 41.952 ;
    END
  END ft_out_data[53]
  PIN ft_out_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 42.24 464.454 42.272 ;
    END
  END ft_out_data[54]
  PIN ft_out_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 42.56 464.454 42.592 ;
    END
  END ft_out_data[55]
  PIN ft_out_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 42.88 464.454 42.912 ;
    END
  END ft_out_data[56]
  PIN ft_out_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 43.2 464.454 43.232 ;
    END
  END ft_out_data[57]
  PIN ft_out_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 43.52 464.454 43.552 ;
    END
  END ft_out_data[58]
  PIN ft_out_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 43.84 464.454 43.872 ;
    END
  END ft_out_data[59]
  PIN ft_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 26.56 464.454 26.592 ;
    END
  END ft_out_data[5]
  PIN ft_out_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 44.16 464.454 44.192 ;
    END
  END ft_out_data[60]
  PIN ft_out_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 44.48 464.454 44.512 ;
    END
  END ft_out_data[61]
  PIN ft_out_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 44.8 464.454 44.832 ;
    END
  END ft_out_data[62]
  PIN ft_out_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 45.12 464.454 45.152 ;
    END
  END ft_out_data[63]
  PIN ft_out_data[64]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 45.44 464.454 45.472 ;
    END
  END ft_out_data[64]
  PIN ft_out_data[65]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 45.76 464.454 45.792 ;
    END
  END ft_out_data[65]
  PIN ft_out_data[66]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 46.08 464.454 46.112 ;
    END
  END ft_out_data[66]
  PIN ft_out_data[67]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 46.4 464.454 46.432 ;
    END
  END ft_out_data[67]
  PIN ft_out_data[68]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 46.72 464.454 46.752 ;
    END
  END ft_out_data[68]
  PIN ft_out_data[69]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 47.04 464.454 47.072 ;
    END
  END ft_out_data[69]
  PIN ft_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 26.88 464.454 26.912 ;
    END
  END ft_out_data[6]
  PIN ft_out_data[70]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 47.36 464.454 47.392 ;
    END
  END ft_out_data[70]
  PIN ft_out_data[71]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 47.68 464.454 47.712 ;
    END
  END ft_out_data[71]
  PIN ft_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 27.2 464.454 27.232 ;
    END
  END ft_out_data[7]
  PIN ft_out_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 27.52 464.454 27.552 ;
    END
  END ft_out_data[8]
  PIN ft_out_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 27.84 464.454 27.872 ;
    END
  END ft_out_data[9]
  PIN ft_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 48 464.454 48.032 ;
    END
  END ft_out_valid
  PIN out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 54.096 464.454 54.12 ;
    END
  END out_data[0]
  PIN out_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 57.312 464.454 57.336 ;
    END
  END out_data[10]
  PIN out_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 57.648 464.454 57.672 ;
    END
  END out_data[11]
  PIN out_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 57.936 464.454 57.96 ;
    END
  END out_data[12]
  PIN out_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 58.272 464.454 58.296 ;
    END
  END out_data[13]
  PIN out_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 58.608 464.454 58.632 ;
    END
  END out_data[14]
  PIN out_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 58.896 464.454 58.92 ;
    END
  END out_data[15]
  PIN out_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 59.232 464.454 59.256 ;
    END
  END out_data[16]
  PIN out_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 59.568 464.454 59.592 ;
    END
  END out_data[17]
  PIN out_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 59.856 464.454 59.88 ;
    END
  END out_data[18]
  PIN out_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 60.192 464.454 60.216 ;
    END
  END out_data[19]
  PIN out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 54.432 464.454 54.456 ;
    END
  END out_data[1]
  PIN out_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 60.528 464.454 60.552 ;
    END
  END out_data[20]
  PIN out_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 60.816 464.454 60.84 ;
    END
  END out_data[21]
  PIN out_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 61.152 464.454 61.176 ;
    END
  END out_data[22]
  PIN out_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 61.488 464.454 61.512 ;
    END
  END out_data[23]
  PIN out_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 61.776 464.454 61.8 ;
    END
  END out_data[24]
  PIN out_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 62.112 464.454 62.136 ;
    END
  END out_data[25]
  PIN out_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 62.448 464.454 62.472 ;
    END
  END out_data[26]
  PIN out_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 62.736 464.454 62.76 ;
    END
  END out_data[27]
  PIN out_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 63.072 464.454 63.096 ;
    END
  END out_data[28]
  PIN out_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 63.408 464.454 63.432 ;
    END
  END out_data[29]
  PIN out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 54.768 464.454 54.792 ;
    END
  END out_data[2]
  PIN out_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 63.696 464.454 63.72 ;
    END
  END out_data[30]
  PIN out_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 64.032 464.454 64.056 ;
    END
  END out_data[31]
  PIN out_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 64.368 464.454 64.392 ;
    END
  END out_data[32]
  PIN out_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 64.656 464.454 64.68 ;
    END
  END out_data[33]
  PIN out_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 64.992 464.454 65.016 ;
    END
  END out_data[34]
  PIN out_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 65.328 464.454 65.352 ;
    END
  END out_data[35]
  PIN out_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 65.616 464.454 65.64 ;
    END
  END out_data[36]
  PIN out_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 65.952 464.454 65.976 ;
    END
  END out_data[37]
  PIN out_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 66.288 464.454 66.312 ;
    END
  END out_data[38]
  PIN out_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 66.624 464.454 66.648 ;
    END
  END out_data[39]
  PIN out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 55.056 464.454 55.08 ;
    END
  END out_data[3]
  PIN out_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 66.912 464.454 66.936 ;
    END
  END out_data[40]
  PIN out_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 67.248 464.454 67.272 ;
    END
  END out_data[41]
  PIN out_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 67.584 464.454 67.608 ;
    END
  END out_data[42]
  PIN out_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 67.872 464.454 67.896 ;
    END
  END out_data[43]
  PIN out_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 68.208 464.454 68.232 ;
    END
  END out_data[44]
  PIN out_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 68.544 464.454 68.568 ;
    END
  END out_data[45]
  PIN out_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 68.832 464.454 68.856 ;
    END
  END out_data[46]
  PIN out_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 69.168 464.454 69.192 ;
    END
  END out_data[47]
  PIN out_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 69.504 464.454 69.528 ;
    END
  END out_data[48]
  PIN out_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 69.792 464.454 69.816 ;
    END
  END out_data[49]
  PIN out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 55.392 464.454 55.416 ;
    END
  END out_data[4]
  PIN out_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 70.128 464.454 70.152 ;
    END
  END out_data[50]
  PIN out_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 70.464 464.454 70.488 ;
    END
  END out_data[51]
  PIN out_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 70.752 464.454 70.776 ;
    END
  END out_data[52]
  PIN out_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 71.088 464.454 71.112 ;
    END
  END out_data[53]
  PIN out_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 71.424 464.454 71.448 ;
    END
  END out_data[54]
  PIN out_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 71.712 464.454 71.736 ;
    END
  END out_data[55]
  PIN out_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 72.048 464.454 72.072 ;
    END
  END out_data[56]
  PIN out_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 72.384 464.454 72.408 ;
    END
  END out_data[57]
  PIN out_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 72.672 464.454 72.696 ;
    END
  END out_data[58]
  PIN out_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 73.008 464.454 73.032 ;
    END
  END out_data[59]
  PIN out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 55.728 464.454 55.752 ;
    END
  END out_data[5]
  PIN out_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 73.344 464.454 73.368 ;
    END
  END out_data[60]
  PIN out_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 73.632 464.454 73.656 ;
    END
  END out_data[61]
  PIN out_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 73.968 464.454 73.992 ;
    END
  END out_data[62]
  PIN out_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 74.304 464.454 74.328 ;
    END
  END out_data[63]
  PIN out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 56.016 464.454 56.04 ;
    END
  END out_data[6]
  PIN out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 56.352 464.454 56.376 ;
    END
  END out_data[7]
  PIN out_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 56.688 464.454 56.712 ;
    END
  END out_data[8]
  PIN out_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 56.976 464.454 57 ;
    END
  END out_data[9]
  PIN out_last
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 74.592 464.454 74.616 ;
    END
  END out_last
  PIN out_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 53.808 464.454 53.832 ;
    END
  END out_ready
  PIN out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 74.928 464.454 74.952 ;
    END
  END out_valid
  PIN pix_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.064 0.24 68.088 ;
    END
  END pix_data[0]
  PIN pix_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.336 0.24 72.36 ;
    END
  END pix_data[10]
  PIN pix_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.768 0.24 72.792 ;
    END
  END pix_data[11]
  PIN pix_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.496 0.24 68.52 ;
    END
  END pix_data[1]
  PIN pix_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.928 0.24 68.952 ;
    END
  END pix_data[2]
  PIN pix_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.312 0.24 69.336 ;
    END
  END pix_data[3]
  PIN pix_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.744 0.24 69.768 ;
    END
  END pix_data[4]
  PIN pix_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.176 0.24 70.2 ;
    END
  END pix_data[5]
  PIN pix_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.608 0.24 70.632 ;
    END
  END pix_data[6]
  PIN pix_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.04 0.24 71.064 ;
    END
  END pix_data[7]
  PIN pix_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.472 0.24 71.496 ;
    END
  END pix_data[8]
  PIN pix_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.904 0.24 71.928 ;
    END
  END pix_data[9]
  PIN pix_eof
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 66.336 0.24 66.36 ;
    END
  END pix_eof
  PIN pix_eol
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.2 0.24 67.224 ;
    END
  END pix_eol
  PIN pix_sof
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 66.768 0.24 66.792 ;
    END
  END pix_sof
  PIN pix_sol
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.632 0.24 67.656 ;
    END
  END pix_sol
  PIN pix_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.2 0.24 73.224 ;
    END
  END pix_valid
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.064 0.24 74.088 ;
    END
  END ring_clk
  PIN ring_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 59.008 0.24 59.04 ;
    END
  END ring_in_data[0]
  PIN ring_in_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 63.296 0.24 63.328 ;
    END
  END ring_in_data[10]
  PIN ring_in_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 63.744 0.24 63.776 ;
    END
  END ring_in_data[11]
  PIN ring_in_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 64.192 0.24 64.224 ;
    END
  END ring_in_data[12]
  PIN ring_in_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 64.576 0.24 64.608 ;
    END
  END ring_in_data[13]
  PIN ring_in_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 65.024 0.24 65.056 ;
    END
  END ring_in_data[14]
  PIN ring_in_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 65.472 0.24 65.504 ;
    END
  END ring_in_data[15]
  PIN ring_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 59.456 0.24 59.488 ;
    END
  END ring_in_data[1]
  PIN ring_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 59.84 0.24 59.872 ;
    END
  END ring_in_data[2]
  PIN ring_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 60.288 0.24 60.32 ;
    END
  END ring_in_data[3]
  PIN ring_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 60.736 0.24 60.768 ;
    END
  END ring_in_data[4]
  PIN ring_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 61.12 0.24 61.152 ;
    END
  END ring_in_data[5]
  PIN ring_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 61.568 0.24 61.6 ;
    END
  END ring_in_data[6]
  PIN ring_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 62.016 0.24 62.048 ;
    END
  END ring_in_data[7]
  PIN ring_in_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 62.464 0.24 62.496 ;
    END
  END ring_in_data[8]
  PIN ring_in_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 62.848 0.24 62.88 ;
    END
  END ring_in_data[9]
  PIN ring_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 65.856 0.24 65.888 ;
    END
  END ring_in_valid
  PIN ring_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 48.32 464.454 48.352 ;
    END
  END ring_out_data[0]
  PIN ring_out_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 51.52 464.454 51.552 ;
    END
  END ring_out_data[10]
  PIN ring_out_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 51.84 464.454 51.872 ;
    END
  END ring_out_data[11]
  PIN ring_out_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 52.16 464.454 52.192 ;
    END
  END ring_out_data[12]
  PIN ring_out_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 52.48 464.454 52.512 ;
    END
  END ring_out_data[13]
  PIN ring_out_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 52.8 464.454 52.832 ;
    END
  END ring_out_data[14]
  PIN ring_out_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 53.12 464.454 53.152 ;
    END
  END ring_out_data[15]
  PIN ring_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 48.64 464.454 48.672 ;
    END
  END ring_out_data[1]
  PIN ring_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 48.96 464.454 48.992 ;
    END
  END ring_out_data[2]
  PIN ring_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 49.28 464.454 49.312 ;
    END
  END ring_out_data[3]
  PIN ring_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 49.6 464.454 49.632 ;
    END
  END ring_out_data[4]
  PIN ring_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 49.92 464.454 49.952 ;
    END
  END ring_out_data[5]
  PIN ring_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 50.24 464.454 50.272 ;
    END
  END ring_out_data[6]
  PIN ring_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 50.56 464.454 50.592 ;
    END
  END ring_out_data[7]
  PIN ring_out_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 50.88 464.454 50.912 ;
    END
  END ring_out_data[8]
  PIN ring_out_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 51.2 464.454 51.232 ;
    END
  END ring_out_data[9]
  PIN ring_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  464.214 53.44 464.454 53.472 ;
    END
  END ring_out_valid
  PIN ring_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.632 0.24 73.656 ;
    END
  END ring_rst_n
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.496 0.24 74.52 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 20.256 0.24 20.28 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 20.688 0.24 20.712 ;
    END
  END scan_in[0]
  PIN scan_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25.008 0.24 25.032 ;
    END
  END scan_in[10]
  PIN scan_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25.44 0.24 25.464 ;
    END
  END scan_in[11]
  PIN scan_in[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25.824 0.24 25.848 ;
    END
  END scan_in[12]
  PIN scan_in[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 26.256 0.24 26.28 ;
    END
  END scan_in[13]
  PIN scan_in[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 26.688 0.24 26.712 ;
    END
  END scan_in[14]
  PIN scan_in[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 27.12 0.24 27.144 ;
    END
  END scan_in[15]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 21.12 0.24 21.144 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 21.552 0.24 21.576 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 21.984 0.24 22.008 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 22.416 0.24 22.44 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 22.848 0.24 22.872 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 23.28 0.24 23.304 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 23.712 0.24 23.736 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 24.144 0.24 24.168 ;
    END
  END scan_in[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 24.576 0.24 24.6 ;
    END
  END scan_in[9]
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 19.824 0.24 19.848 ;
    END
  END scan_mode
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 19.824 464.454 19.848 ;
    END
  END scan_out[0]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 23.04 464.454 23.064 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 23.328 464.454 23.352 ;
    END
  END scan_out[11]
  PIN scan_out[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 23.664 464.454 23.688 ;
    END
  END scan_out[12]
  PIN scan_out[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 24 464.454 24.024 ;
    END
  END scan_out[13]
  PIN scan_out[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 24.288 464.454 24.312 ;
    END
  END scan_out[14]
  PIN scan_out[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 24.624 464.454 24.648 ;
    END
  END scan_out[15]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 20.16 464.454 20.184 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 20.448 464.454 20.472 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 20.784 464.454 20.808 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 21.12 464.454 21.144 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 21.408 464.454 21.432 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 21.744 464.454 21.768 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 22.08 464.454 22.104 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 22.368 464.454 22.392 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  464.214 22.704 464.454 22.728 ;
    END
  END scan_out[9]
  OBS
    LAYER LVTN ;
     RECT  0 0 464.454 94.77 ;
    LAYER LVTP ;
     RECT  0 0 464.454 94.77 ;
    LAYER RVTN ;
     RECT  0 0 464.454 94.77 ;
    LAYER RVTP ;
     RECT  0 0 464.454 94.77 ;
    LAYER SLVTN ;
     RECT  0 0 464.454 94.77 ;
    LAYER SLVTP ;
     RECT  0 0 464.454 94.77 ;
    LAYER M1 ;
     RECT  0 0 464.454 94.77 ;
    LAYER M2 ;
     RECT  0 0 464.454 94.77 ;
    LAYER M3 ;
     RECT  0 0 464.454 94.77 ;
    LAYER M4 ;
     RECT  0 0 464.454 94.77 ;
    LAYER M5 ;
     RECT  0 0 464.454 94.77 ;
    LAYER M6 ;
     RECT  0 0 464.454 94.77 ;
    LAYER M7 ;
     RECT  0 0 464.454 94.77 ;
  END
END cepheus_rce
END LIBRARY
