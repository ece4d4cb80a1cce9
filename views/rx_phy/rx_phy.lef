# Written by scripts/gen_phy_views.py
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO rx_phy
  CLASS BLOCK ;
  FOREIGN rx_phy 0 0 ;
  ORIGIN 0 0 ;
  SIZE 100.000 BY 40.000 ;
  SYMMETRY X Y ;
  PIN lock[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 99.760 3.840 100.000 3.864 ;
    END
  END lock[0]
  PIN lock[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 99.760 4.608 100.000 4.632 ;
    END
  END lock[1]
  PIN lane_ok[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 99.760 5.376 100.000 5.400 ;
    END
  END lane_ok[0]
  PIN lane_ok[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 99.760 6.144 100.000 6.168 ;
    END
  END lane_ok[1]
  PIN rx_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 99.760 6.912 100.000 6.936 ;
    END
  END rx_data[0]
  PIN rx_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 99.760 7.680 100.000 7.704 ;
    END
  END rx_data[1]
  PIN rx_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 99.760 8.448 100.000 8.472 ;
    END
  END rx_data[2]
  PIN rx_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 99.760 9.216 100.000 9.240 ;
    END
  END rx_data[3]
  PIN rx_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 99.760 9.984 100.000 10.008 ;
    END
  END rx_data[4]
  PIN rx_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 99.760 10.752 100.000 10.776 ;
    END
  END rx_data[5]
  PIN rx_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 99.760 11.520 100.000 11.544 ;
    END
  END rx_data[6]
  PIN rx_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 99.760 12.288 100.000 12.312 ;
    END
  END rx_data[7]
  PIN rx_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 99.760 13.056 100.000 13.080 ;
    END
  END rx_data[8]
  PIN rx_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 99.760 13.824 100.000 13.848 ;
    END
  END rx_data[9]
  PIN rx_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 99.760 14.592 100.000 14.616 ;
    END
  END rx_data[10]
  PIN rx_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 99.760 15.360 100.000 15.384 ;
    END
  END rx_data[11]
  PIN rx_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 99.760 16.128 100.000 16.152 ;
    END
  END rx_data[12]
  PIN rx_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 99.760 16.896 100.000 16.920 ;
    END
  END rx_data[13]
  PIN rx_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 99.760 17.664 100.000 17.688 ;
    END
  END rx_data[14]
  PIN rx_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 99.760 18.432 100.000 18.456 ;
    END
  END rx_data[15]
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 99.760 19.200 100.000 19.224 ;
    END
  END clk
  PIN rx_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 99.760 19.968 100.000 19.992 ;
    END
  END rx_data[16]
  PIN rx_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 99.760 20.736 100.000 20.760 ;
    END
  END rx_data[17]
  PIN rx_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 99.760 21.504 100.000 21.528 ;
    END
  END rx_data[18]
  PIN rx_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 99.760 22.272 100.000 22.296 ;
    END
  END rx_data[19]
  PIN rx_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 99.760 23.040 100.000 23.064 ;
    END
  END rx_data[20]
  PIN rx_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 99.760 23.808 100.000 23.832 ;
    END
  END rx_data[21]
  PIN rx_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 99.760 24.576 100.000 24.600 ;
    END
  END rx_data[22]
  PIN rx_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 99.760 25.344 100.000 25.368 ;
    END
  END rx_data[23]
  PIN rx_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 99.760 26.112 100.000 26.136 ;
    END
  END rx_data[24]
  PIN rx_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 99.760 26.880 100.000 26.904 ;
    END
  END rx_data[25]
  PIN rx_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 99.760 27.648 100.000 27.672 ;
    END
  END rx_data[26]
  PIN rx_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 99.760 28.416 100.000 28.440 ;
    END
  END rx_data[27]
  PIN rx_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 99.760 29.184 100.000 29.208 ;
    END
  END rx_data[28]
  PIN rx_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 99.760 29.952 100.000 29.976 ;
    END
  END rx_data[29]
  PIN rx_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 99.760 30.720 100.000 30.744 ;
    END
  END rx_data[30]
  PIN rx_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 99.760 31.488 100.000 31.512 ;
    END
  END rx_data[31]
  PIN rx_enable[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 99.760 32.256 100.000 32.280 ;
    END
  END rx_enable[0]
  PIN rx_enable[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 99.760 33.024 100.000 33.048 ;
    END
  END rx_enable[1]
  PIN rx_reset[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 99.760 33.792 100.000 33.816 ;
    END
  END rx_reset[0]
  PIN rx_reset[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 99.760 34.560 100.000 34.584 ;
    END
  END rx_reset[1]
  PIN rx_invert[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 99.760 35.328 100.000 35.352 ;
    END
  END rx_invert[0]
  PIN rx_invert[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 99.760 36.096 100.000 36.120 ;
    END
  END rx_invert[1]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 0.768 0.000 1.312 40.000 ;
        RECT 2.816 0.000 3.360 40.000 ;
        RECT 4.864 0.000 5.408 40.000 ;
        RECT 6.912 0.000 7.456 40.000 ;
        RECT 8.960 0.000 9.504 40.000 ;
        RECT 11.008 0.000 11.552 40.000 ;
        RECT 13.056 0.000 13.600 40.000 ;
        RECT 15.104 0.000 15.648 40.000 ;
        RECT 17.152 0.000 17.696 40.000 ;
        RECT 19.200 0.000 19.744 40.000 ;
        RECT 21.248 0.000 21.792 40.000 ;
        RECT 23.296 0.000 23.840 40.000 ;
        RECT 25.344 0.000 25.888 40.000 ;
        RECT 27.392 0.000 27.936 40.000 ;
        RECT 29.440 0.000 29.984 40.000 ;
        RECT 31.488 0.000 32.032 40.000 ;
        RECT 33.536 0.000 34.080 40.000 ;
        RECT 35.584 0.000 36.128 40.000 ;
        RECT 37.632 0.000 38.176 40.000 ;
        RECT 39.680 0.000 40.224 40.000 ;
        RECT 41.728 0.000 42.272 40.000 ;
        RECT 43.776 0.000 44.320 40.000 ;
        RECT 45.824 0.000 46.368 40.000 ;
        RECT 47.872 0.000 48.416 40.000 ;
        RECT 49.920 0.000 50.464 40.000 ;
        RECT 51.968 0.000 52.512 40.000 ;
        RECT 54.016 0.000 54.560 40.000 ;
        RECT 56.064 0.000 56.608 40.000 ;
        RECT 58.112 0.000 58.656 40.000 ;
        RECT 60.160 0.000 60.704 40.000 ;
        RECT 62.208 0.000 62.752 40.000 ;
        RECT 64.256 0.000 64.800 40.000 ;
        RECT 66.304 0.000 66.848 40.000 ;
        RECT 68.352 0.000 68.896 40.000 ;
        RECT 70.400 0.000 70.944 40.000 ;
        RECT 72.448 0.000 72.992 40.000 ;
        RECT 74.496 0.000 75.040 40.000 ;
        RECT 76.544 0.000 77.088 40.000 ;
        RECT 78.592 0.000 79.136 40.000 ;
        RECT 80.640 0.000 81.184 40.000 ;
        RECT 82.688 0.000 83.232 40.000 ;
        RECT 84.736 0.000 85.280 40.000 ;
        RECT 86.784 0.000 87.328 40.000 ;
        RECT 88.832 0.000 89.376 40.000 ;
        RECT 90.880 0.000 91.424 40.000 ;
        RECT 92.928 0.000 93.472 40.000 ;
        RECT 94.976 0.000 95.520 40.000 ;
        RECT 97.024 0.000 97.568 40.000 ;
        RECT 99.072 0.000 99.616 40.000 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT 1.792 0.000 2.336 40.000 ;
        RECT 3.840 0.000 4.384 40.000 ;
        RECT 5.888 0.000 6.432 40.000 ;
        RECT 7.936 0.000 8.480 40.000 ;
        RECT 9.984 0.000 10.528 40.000 ;
        RECT 12.032 0.000 12.576 40.000 ;
        RECT 14.080 0.000 14.624 40.000 ;
        RECT 16.128 0.000 16.672 40.000 ;
        RECT 18.176 0.000 18.720 40.000 ;
        RECT 20.224 0.000 20.768 40.000 ;
        RECT 22.272 0.000 22.816 40.000 ;
        RECT 24.320 0.000 24.864 40.000 ;
        RECT 26.368 0.000 26.912 40.000 ;
        RECT 28.416 0.000 28.960 40.000 ;
        RECT 30.464 0.000 31.008 40.000 ;
        RECT 32.512 0.000 33.056 40.000 ;
        RECT 34.560 0.000 35.104 40.000 ;
        RECT 36.608 0.000 37.152 40.000 ;
        RECT 38.656 0.000 39.200 40.000 ;
        RECT 40.704 0.000 41.248 40.000 ;
        RECT 42.752 0.000 43.296 40.000 ;
        RECT 44.800 0.000 45.344 40.000 ;
        RECT 46.848 0.000 47.392 40.000 ;
        RECT 48.896 0.000 49.440 40.000 ;
        RECT 50.944 0.000 51.488 40.000 ;
        RECT 52.992 0.000 53.536 40.000 ;
        RECT 55.040 0.000 55.584 40.000 ;
        RECT 57.088 0.000 57.632 40.000 ;
        RECT 59.136 0.000 59.680 40.000 ;
        RECT 61.184 0.000 61.728 40.000 ;
        RECT 63.232 0.000 63.776 40.000 ;
        RECT 65.280 0.000 65.824 40.000 ;
        RECT 67.328 0.000 67.872 40.000 ;
        RECT 69.376 0.000 69.920 40.000 ;
        RECT 71.424 0.000 71.968 40.000 ;
        RECT 73.472 0.000 74.016 40.000 ;
        RECT 75.520 0.000 76.064 40.000 ;
        RECT 77.568 0.000 78.112 40.000 ;
        RECT 79.616 0.000 80.160 40.000 ;
        RECT 81.664 0.000 82.208 40.000 ;
        RECT 83.712 0.000 84.256 40.000 ;
        RECT 85.760 0.000 86.304 40.000 ;
        RECT 87.808 0.000 88.352 40.000 ;
        RECT 89.856 0.000 90.400 40.000 ;
        RECT 91.904 0.000 92.448 40.000 ;
        RECT 93.952 0.000 94.496 40.000 ;
        RECT 96.000 0.000 96.544 40.000 ;
        RECT 98.048 0.000 98.592 40.000 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 100.000 40.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 100.000 40.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 100.000 40.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 100.000 40.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 100.000 40.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 100.000 40.000 ;
    LAYER M7 ;
      RECT 0.000 0.000 0.768 40.000 ;
      RECT 1.312 0.000 1.792 40.000 ;
      RECT 2.336 0.000 2.816 40.000 ;
      RECT 3.360 0.000 3.840 40.000 ;
      RECT 4.384 0.000 4.864 40.000 ;
      RECT 5.408 0.000 5.888 40.000 ;
      RECT 6.432 0.000 6.912 40.000 ;
      RECT 7.456 0.000 7.936 40.000 ;
      RECT 8.480 0.000 8.960 40.000 ;
      RECT 9.504 0.000 9.984 40.000 ;
      RECT 10.528 0.000 11.008 40.000 ;
      RECT 11.552 0.000 12.032 40.000 ;
      RECT 12.576 0.000 13.056 40.000 ;
      RECT 13.600 0.000 14.080 40.000 ;
      RECT 14.624 0.000 15.104 40.000 ;
      RECT 15.648 0.000 16.128 40.000 ;
      RECT 16.672 0.000 17.152 40.000 ;
      RECT 17.696 0.000 18.176 40.000 ;
      RECT 18.720 0.000 19.200 40.000 ;
      RECT 19.744 0.000 20.224 40.000 ;
      RECT 20.768 0.000 21.248 40.000 ;
      RECT 21.792 0.000 22.272 40.000 ;
      RECT 22.816 0.000 23.296 40.000 ;
      RECT 23.840 0.000 24.320 40.000 ;
      RECT 24.864 0.000 25.344 40.000 ;
      RECT 25.888 0.000 26.368 40.000 ;
      RECT 26.912 0.000 27.392 40.000 ;
      RECT 27.936 0.000 28.416 40.000 ;
      RECT 28.960 0.000 29.440 40.000 ;
      RECT 29.984 0.000 30.464 40.000 ;
      RECT 31.008 0.000 31.488 40.000 ;
      RECT 32.032 0.000 32.512 40.000 ;
      RECT 33.056 0.000 33.536 40.000 ;
      RECT 34.080 0.000 34.560 40.000 ;
      RECT 35.104 0.000 35.584 40.000 ;
      RECT 36.128 0.000 36.608 40.000 ;
      RECT 37.152 0.000 37.632 40.000 ;
      RECT 38.176 0.000 38.656 40.000 ;
      RECT 39.200 0.000 39.680 40.000 ;
      RECT 40.224 0.000 40.704 40.000 ;
      RECT 41.248 0.000 41.728 40.000 ;
      RECT 42.272 0.000 42.752 40.000 ;
      RECT 43.296 0.000 43.776 40.000 ;
      RECT 44.320 0.000 44.800 40.000 ;
      RECT 45.344 0.000 45.824 40.000 ;
      RECT 46.368 0.000 46.848 40.000 ;
      RECT 47.392 0.000 47.872 40.000 ;
      RECT 48.416 0.000 48.896 40.000 ;
      RECT 49.440 0.000 49.920 40.000 ;
      RECT 50.464 0.000 50.944 40.000 ;
      RECT 51.488 0.000 51.968 40.000 ;
      RECT 52.512 0.000 52.992 40.000 ;
      RECT 53.536 0.000 54.016 40.000 ;
      RECT 54.560 0.000 55.040 40.000 ;
      RECT 55.584 0.000 56.064 40.000 ;
      RECT 56.608 0.000 57.088 40.000 ;
      RECT 57.632 0.000 58.112 40.000 ;
      RECT 58.656 0.000 59.136 40.000 ;
      RECT 59.680 0.000 60.160 40.000 ;
      RECT 60.704 0.000 61.184 40.000 ;
      RECT 61.728 0.000 62.208 40.000 ;
      RECT 62.752 0.000 63.232 40.000 ;
      RECT 63.776 0.000 64.256 40.000 ;
      RECT 64.800 0.000 65.280 40.000 ;
      RECT 65.824 0.000 66.304 40.000 ;
      RECT 66.848 0.000 67.328 40.000 ;
      RECT 67.872 0.000 68.352 40.000 ;
      RECT 68.896 0.000 69.376 40.000 ;
      RECT 69.920 0.000 70.400 40.000 ;
      RECT 70.944 0.000 71.424 40.000 ;
      RECT 71.968 0.000 72.448 40.000 ;
      RECT 72.992 0.000 73.472 40.000 ;
      RECT 74.016 0.000 74.496 40.000 ;
      RECT 75.040 0.000 75.520 40.000 ;
      RECT 76.064 0.000 76.544 40.000 ;
      RECT 77.088 0.000 77.568 40.000 ;
      RECT 78.112 0.000 78.592 40.000 ;
      RECT 79.136 0.000 79.616 40.000 ;
      RECT 80.160 0.000 80.640 40.000 ;
      RECT 81.184 0.000 81.664 40.000 ;
      RECT 82.208 0.000 82.688 40.000 ;
      RECT 83.232 0.000 83.712 40.000 ;
      RECT 84.256 0.000 84.736 40.000 ;
      RECT 85.280 0.000 85.760 40.000 ;
      RECT 86.304 0.000 86.784 40.000 ;
      RECT 87.328 0.000 87.808 40.000 ;
      RECT 88.352 0.000 88.832 40.000 ;
      RECT 89.376 0.000 89.856 40.000 ;
      RECT 90.400 0.000 90.880 40.000 ;
      RECT 91.424 0.000 91.904 40.000 ;
      RECT 92.448 0.000 92.928 40.000 ;
      RECT 93.472 0.000 93.952 40.000 ;
      RECT 94.496 0.000 94.976 40.000 ;
      RECT 95.520 0.000 96.000 40.000 ;
      RECT 96.544 0.000 97.024 40.000 ;
      RECT 97.568 0.000 98.048 40.000 ;
      RECT 98.592 0.000 99.072 40.000 ;
      RECT 99.616 0.000 100.000 40.000 ;
  END
END rx_phy

END LIBRARY
