VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO npml_tile
  FOREIGN npml_tile 0 0 ;
  CLASS BLOCK ;
  SIZE 73.44 BY 72.36 ;
  PIN adapt_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.672 72.276 36.696 72.36 ;
    END
  END adapt_en
  PIN cfg_h0[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 23.616 0.084 23.64 ;
    END
  END cfg_h0[0]
  PIN cfg_h0[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 23.712 0.084 23.736 ;
    END
  END cfg_h0[1]
  PIN cfg_h0[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 26.304 0.084 26.328 ;
    END
  END cfg_h0[2]
  PIN cfg_h0[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 26.592 0.084 26.616 ;
    END
  END cfg_h0[3]
  PIN cfg_h0[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 23.904 0.084 23.928 ;
    END
  END cfg_h0[4]
  PIN cfg_h0[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 24.288 0.084 24.312 ;
    END
  END cfg_h0[5]
  PIN cfg_h1[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 26.016 0.084 26.04 ;
    END
  END cfg_h1[0]
  PIN cfg_h1[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25.344 0.084 25.368 ;
    END
  END cfg_h1[1]
  PIN cfg_h1[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 26.112 0.084 26.136 ;
    END
  END cfg_h1[2]
  PIN cfg_h1[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 24.192 0.084 24.216 ;
    END
  END cfg_h1[3]
  PIN cfg_h1[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25.248 0.084 25.272 ;
    END
  END cfg_h1[4]
  PIN cfg_h1[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 26.784 0.084 26.808 ;
    END
  END cfg_h1[5]
  PIN cfg_h1[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 27.168 0.084 27.192 ;
    END
  END cfg_h1[6]
  PIN cfg_h1[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 24.096 0.084 24.12 ;
    END
  END cfg_h1[7]
  PIN cfg_h2[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25.92 0.084 25.944 ;
    END
  END cfg_h2[0]
  PIN cfg_h2[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 23.808 0.084 23.832 ;
    END
  END cfg_h2[1]
  PIN cfg_h2[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25.056 0.084 25.08 ;
    END
  END cfg_h2[2]
  PIN cfg_h2[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 26.688 0.084 26.712 ;
    END
  END cfg_h2[3]
  PIN cfg_h2[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 27.36 0.084 27.384 ;
    END
  END cfg_h2[4]
  PIN cfg_h2[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 24.96 0.084 24.984 ;
    END
  END cfg_h2[5]
  PIN cfg_h2[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25.728 0.084 25.752 ;
    END
  END cfg_h2[6]
  PIN cfg_h2[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 26.496 0.084 26.52 ;
    END
  END cfg_h2[7]
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.72 72.16 36.744 72.36 ;
    END
  END clk
  PIN dec_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  73.356 26.496 73.44 26.52 ;
    END
  END dec_out[0]
  PIN dec_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  73.356 26.592 73.44 26.616 ;
    END
  END dec_out[1]
  PIN pm_in_0[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.248 0 37.272 0.084 ;
    END
  END pm_in_0[0]
  PIN pm_in_0[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.672 0 36.696 0.084 ;
    END
  END pm_in_0[10]
  PIN pm_in_0[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.576 0 36.6 0.084 ;
    END
  END pm_in_0[11]
  PIN pm_in_0[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.152 0 37.176 0.084 ;
    END
  END pm_in_0[1]
  PIN pm_in_0[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.056 0 37.08 0.084 ;
    END
  END pm_in_0[2]
  PIN pm_in_0[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.384 0 36.408 0.084 ;
    END
  END pm_in_0[3]
  PIN pm_in_0[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.288 0 36.312 0.084 ;
    END
  END pm_in_0[4]
  PIN pm_in_0[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.864 0 36.888 0.084 ;
    END
  END pm_in_0[5]
  PIN pm_in_0[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.48 0 36.504 0.084 ;
    END
  END pm_in_0[6]
  PIN pm_in_0[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.768 0 36.792 0.084 ;
    END
  END pm_in_0[7]
  PIN pm_in_0[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.192 0 36.216 0.084 ;
    END
  END pm_in_0[8]
  PIN pm_in_0[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.96 0 36.984 0.084 ;
    END
  END pm_in_0[9]
  PIN pm_in_1[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.24 72.276 42.264 72.36 ;
    END
  END pm_in_1[0]
  PIN pm_in_1[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.184 72.276 41.208 72.36 ;
    END
  END pm_in_1[10]
  PIN pm_in_1[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.28 72.276 41.304 72.36 ;
    END
  END pm_in_1[11]
  PIN pm_in_1[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.376 72.276 41.4 72.36 ;
    END
  END pm_in_1[1]
  PIN pm_in_1[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.472 72.276 41.496 72.36 ;
    END
  END pm_in_1[2]
  PIN pm_in_1[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.568 72.276 41.592 72.36 ;
    END
  END pm_in_1[3]
  PIN pm_in_1[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.664 72.276 41.688 72.36 ;
    END
  END pm_in_1[4]
  PIN pm_in_1[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.76 72.276 41.784 72.36 ;
    END
  END pm_in_1[5]
  PIN pm_in_1[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.856 72.276 41.88 72.36 ;
    END
  END pm_in_1[6]
  PIN pm_in_1[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.952 72.276 41.976 72.36 ;
    END
  END pm_in_1[7]
  PIN pm_in_1[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.048 72.276 42.072 72.36 ;
    END
  END pm_in_1[8]
  PIN pm_in_1[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.144 72.276 42.168 72.36 ;
    END
  END pm_in_1[9]
  PIN pm_in_2[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 35.616 0.084 35.64 ;
    END
  END pm_in_2[0]
  PIN pm_in_2[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 36.192 0.084 36.216 ;
    END
  END pm_in_2[10]
  PIN pm_in_2[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 36.288 0.084 36.312 ;
    END
  END pm_in_2[11]
  PIN pm_in_2[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 35.712 0.084 35.736 ;
    END
  END pm_in_2[1]
  PIN pm_in_2[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 35.808 0.084 35.832 ;
    END
  END pm_in_2[2]
  PIN pm_in_2[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 36.48 0.084 36.504 ;
    END
  END pm_in_2[3]
  PIN pm_in_2[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 36.576 0.084 36.6 ;
    END
  END pm_in_2[4]
  PIN pm_in_2[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 36 0.084 36.024 ;
    END
  END pm_in_2[5]
  PIN pm_in_2[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 36.384 0.084 36.408 ;
    END
  END pm_in_2[6]
  PIN pm_in_2[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 36.096 0.084 36.12 ;
    END
  END pm_in_2[7]
  PIN pm_in_2[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 36.672 0.084 36.696 ;
    END
  END pm_in_2[8]
  PIN pm_in_2[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 35.904 0.084 35.928 ;
    END
  END pm_in_2[9]
  PIN pm_in_3[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  73.356 35.616 73.44 35.64 ;
    END
  END pm_in_3[0]
  PIN pm_in_3[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  73.356 36.192 73.44 36.216 ;
    END
  END pm_in_3[10]
  PIN pm_in_3[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  73.356 36.48 73.44 36.504 ;
    END
  END pm_in_3[11]
  PIN pm_in_3[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  73.356 36.672 73.44 36.696 ;
    END
  END pm_in_3[1]
  PIN pm_in_3[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  73.356 36 73.44 36.024 ;
    END
  END pm_in_3[2]
  PIN pm_in_3[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  73.356 36.288 73.44 36.312 ;
    END
  END pm_in_3[3]
  PIN pm_in_3[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  73.356 35.808 73.44 35.832 ;
    END
  END pm_in_3[4]
  PIN pm_in_3[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  73.356 36.384 73.44 36.408 ;
    END
  END pm_in_3[5]
  PIN pm_in_3[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  73.356 36.096 73.44 36.12 ;
    END
  END pm_in_3[6]
  PIN pm_in_3[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  73.356 36.576 73.44 36.6 ;
    END
  END pm_in_3[7]
  PIN pm_in_3[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  73.356 35.712 73.44 35.736 ;
    END
  END pm_in_3[8]
  PIN pm_in_3[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  73.356 35.904 73.44 35.928 ;
    END
  END pm_in_3[9]
  PIN pm_obs[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  73.356 26.688 73.44 26.712 ;
    END
  END pm_obs[0]
  PIN pm_obs[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  73.356 26.784 73.44 26.808 ;
    END
  END pm_obs[10]
  PIN pm_obs[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  73.356 26.88 73.44 26.904 ;
    END
  END pm_obs[11]
  PIN pm_obs[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  73.356 26.976 73.44 27 ;
    END
  END pm_obs[1]
  PIN pm_obs[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  73.356 27.072 73.44 27.096 ;
    END
  END pm_obs[2]
  PIN pm_obs[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  73.356 27.168 73.44 27.192 ;
    END
  END pm_obs[3]
  PIN pm_obs[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  73.356 27.264 73.44 27.288 ;
    END
  END pm_obs[4]
  PIN pm_obs[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  73.356 27.36 73.44 27.384 ;
    END
  END pm_obs[5]
  PIN pm_obs[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  73.356 27.456 73.44 27.48 ;
    END
  END pm_obs[6]
  PIN pm_obs[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  73.356 26.208 73.44 26.232 ;
    END
  END pm_obs[7]
  PIN pm_obs[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  73.356 26.4 73.44 26.424 ;
    END
  END pm_obs[8]
  PIN pm_obs[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  73.356 26.304 73.44 26.328 ;
    END
  END pm_obs[9]
  PIN pm_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  73.356 45.984 73.44 46.008 ;
    END
  END pm_out[0]
  PIN pm_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  73.356 44.928 73.44 44.952 ;
    END
  END pm_out[10]
  PIN pm_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  73.356 45.504 73.44 45.528 ;
    END
  END pm_out[11]
  PIN pm_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  73.356 45.024 73.44 45.048 ;
    END
  END pm_out[1]
  PIN pm_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  73.356 45.888 73.44 45.912 ;
    END
  END pm_out[2]
  PIN pm_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  73.356 45.6 73.44 45.624 ;
    END
  END pm_out[3]
  PIN pm_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  73.356 45.408 73.44 45.432 ;
    END
  END pm_out[4]
  PIN pm_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  73.356 45.216 73.44 45.24 ;
    END
  END pm_out[5]
  PIN pm_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  73.356 45.696 73.44 45.72 ;
    END
  END pm_out[6]
  PIN pm_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  73.356 45.312 73.44 45.336 ;
    END
  END pm_out[7]
  PIN pm_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  73.356 45.12 73.44 45.144 ;
    END
  END pm_out[8]
  PIN pm_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  73.356 45.792 73.44 45.816 ;
    END
  END pm_out[9]
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 46.464 0.084 46.488 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 46.368 0.084 46.392 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.792 0.084 57.816 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.696 0.084 57.72 ;
    END
  END scan_in[1]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  73.356 60.96 73.44 60.984 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  73.356 60.864 73.44 60.888 ;
    END
  END scan_out[1]
  PIN set_copy
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.456 72.276 27.48 72.36 ;
    END
  END set_copy
  PIN set_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.336 72.276 30.36 72.36 ;
    END
  END set_in[0]
  PIN set_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.088 72.276 29.112 72.36 ;
    END
  END set_in[10]
  PIN set_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.704 72.276 28.728 72.36 ;
    END
  END set_in[11]
  PIN set_in[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.472 72.276 29.496 72.36 ;
    END
  END set_in[12]
  PIN set_in[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.032 72.276 28.056 72.36 ;
    END
  END set_in[13]
  PIN set_in[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.648 72.276 27.672 72.36 ;
    END
  END set_in[14]
  PIN set_in[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.856 72.276 29.88 72.36 ;
    END
  END set_in[15]
  PIN set_in[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.896 72.276 28.92 72.36 ;
    END
  END set_in[16]
  PIN set_in[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.568 72.276 29.592 72.36 ;
    END
  END set_in[17]
  PIN set_in[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.936 72.276 27.96 72.36 ;
    END
  END set_in[18]
  PIN set_in[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.8 72.276 28.824 72.36 ;
    END
  END set_in[19]
  PIN set_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.528 72.276 30.552 72.36 ;
    END
  END set_in[1]
  PIN set_in[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.24 72.276 30.264 72.36 ;
    END
  END set_in[20]
  PIN set_in[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.84 72.276 27.864 72.36 ;
    END
  END set_in[21]
  PIN set_in[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.376 72.276 29.4 72.36 ;
    END
  END set_in[22]
  PIN set_in[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.816 72.276 30.84 72.36 ;
    END
  END set_in[23]
  PIN set_in[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.608 72.276 28.632 72.36 ;
    END
  END set_in[24]
  PIN set_in[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.952 72.276 29.976 72.36 ;
    END
  END set_in[25]
  PIN set_in[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.32 72.276 28.344 72.36 ;
    END
  END set_in[26]
  PIN set_in[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.512 72.276 28.536 72.36 ;
    END
  END set_in[27]
  PIN set_in[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.184 72.276 29.208 72.36 ;
    END
  END set_in[28]
  PIN set_in[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.76 72.276 29.784 72.36 ;
    END
  END set_in[29]
  PIN set_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.416 72.276 28.44 72.36 ;
    END
  END set_in[2]
  PIN set_in[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.432 72.276 30.456 72.36 ;
    END
  END set_in[30]
  PIN set_in[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.664 72.276 29.688 72.36 ;
    END
  END set_in[31]
  PIN set_in[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.624 72.276 30.648 72.36 ;
    END
  END set_in[32]
  PIN set_in[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.552 72.276 27.576 72.36 ;
    END
  END set_in[33]
  PIN set_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.992 72.276 29.016 72.36 ;
    END
  END set_in[3]
  PIN set_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.744 72.276 27.768 72.36 ;
    END
  END set_in[4]
  PIN set_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.72 72.276 30.744 72.36 ;
    END
  END set_in[5]
  PIN set_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.224 72.276 28.248 72.36 ;
    END
  END set_in[6]
  PIN set_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.048 72.276 30.072 72.36 ;
    END
  END set_in[7]
  PIN set_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.28 72.276 29.304 72.36 ;
    END
  END set_in[8]
  PIN set_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.144 72.276 30.168 72.36 ;
    END
  END set_in[9]
  PIN set_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.112 0 26.136 0.084 ;
    END
  END set_out[0]
  PIN set_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.28 0 29.304 0.084 ;
    END
  END set_out[10]
  PIN set_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.184 0 29.208 0.084 ;
    END
  END set_out[11]
  PIN set_out[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.088 0 29.112 0.084 ;
    END
  END set_out[12]
  PIN set_out[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.992 0 29.016 0.084 ;
    END
  END set_out[13]
  PIN set_out[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.896 0 28.92 0.084 ;
    END
  END set_out[14]
  PIN set_out[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.8 0 28.824 0.084 ;
    END
  END set_out[15]
  PIN set_out[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.704 0 28.728 0.084 ;
    END
  END set_out[16]
  PIN set_out[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.608 0 28.632 0.084 ;
    END
  END set_out[17]
  PIN set_out[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.512 0 28.536 0.084 ;
    END
  END set_out[18]
  PIN set_out[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.416 0 28.44 0.084 ;
    END
  END set_out[19]
  PIN set_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.32 0 28.344 0.084 ;
    END
  END set_out[1]
  PIN set_out[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.224 0 28.248 0.084 ;
    END
  END set_out[20]
  PIN set_out[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.128 0 28.152 0.084 ;
    END
  END set_out[21]
  PIN set_out[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.032 0 28.056 0.084 ;
    END
  END set_out[22]
  PIN set_out[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.936 0 27.96 0.084 ;
    END
  END set_out[23]
  PIN set_out[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.84 0 27.864 0.084 ;
    END
  END set_out[24]
  PIN set_out[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.744 0 27.768 0.084 ;
    END
  END set_out[25]
  PIN set_out[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.648 0 27.672 0.084 ;
    END
  END set_out[26]
  PIN set_out[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.552 0 27.576 0.084 ;
    END
  END set_out[27]
  PIN set_out[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.456 0 27.48 0.084 ;
    END
  END set_out[28]
  PIN set_out[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.36 0 27.384 0.084 ;
    END
  END set_out[29]
  PIN set_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.264 0 27.288 0.084 ;
    END
  END set_out[2]
  PIN set_out[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.168 0 27.192 0.084 ;
    END
  END set_out[30]
  PIN set_out[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.072 0 27.096 0.084 ;
    END
  END set_out[31]
  PIN set_out[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.976 0 27 0.084 ;
    END
  END set_out[32]
  PIN set_out[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.88 0 26.904 0.084 ;
    END
  END set_out[33]
  PIN set_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.784 0 26.808 0.084 ;
    END
  END set_out[3]
  PIN set_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.688 0 26.712 0.084 ;
    END
  END set_out[4]
  PIN set_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.592 0 26.616 0.084 ;
    END
  END set_out[5]
  PIN set_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.496 0 26.52 0.084 ;
    END
  END set_out[6]
  PIN set_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.4 0 26.424 0.084 ;
    END
  END set_out[7]
  PIN set_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.304 0 26.328 0.084 ;
    END
  END set_out[8]
  PIN set_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.208 0 26.232 0.084 ;
    END
  END set_out[9]
  PIN set_shift
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.128 72.276 28.152 72.36 ;
    END
  END set_shift
  PIN set_swap
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 24.864 0.084 24.888 ;
    END
  END set_swap
  PIN smp_data0[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25.44 0.084 25.464 ;
    END
  END smp_data0[0]
  PIN smp_data0[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 27.264 0.084 27.288 ;
    END
  END smp_data0[1]
  PIN smp_data0[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 24.768 0.084 24.792 ;
    END
  END smp_data0[2]
  PIN smp_data0[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25.536 0.084 25.56 ;
    END
  END smp_data0[3]
  PIN smp_data0[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 26.208 0.084 26.232 ;
    END
  END smp_data0[4]
  PIN smp_data0[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 26.976 0.084 27 ;
    END
  END smp_data0[5]
  PIN smp_data1[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 24.672 0.084 24.696 ;
    END
  END smp_data1[0]
  PIN smp_data1[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 27.456 0.084 27.48 ;
    END
  END smp_data1[1]
  PIN smp_data1[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 24.576 0.084 24.6 ;
    END
  END smp_data1[2]
  PIN smp_data1[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25.632 0.084 25.656 ;
    END
  END smp_data1[3]
  PIN smp_data1[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 24.384 0.084 24.408 ;
    END
  END smp_data1[4]
  PIN smp_data1[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 24 0.084 24.024 ;
    END
  END smp_data1[5]
  PIN smp_start
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25.824 0.084 25.848 ;
    END
  END smp_start
  PIN smp_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 27.072 0.084 27.096 ;
    END
  END smp_valid
  PIN tile_state[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 24.48 0.084 24.504 ;
    END
  END tile_state[0]
  PIN tile_state[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 26.88 0.084 26.904 ;
    END
  END tile_state[1]
  PIN tile_state[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25.152 0.084 25.176 ;
    END
  END tile_state[2]
  PIN tile_state[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 26.4 0.084 26.424 ;
    END
  END tile_state[3]
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT  70.968 1.057 71.088 71.303 ;
        RECT  67.992 1.057 68.112 71.303 ;
        RECT  65.016 1.057 65.136 71.303 ;
        RECT  62.04 1.057 62.16 71.303 ;
        RECT  59.064 1.057 59.184 71.303 ;
        RECT  56.088 1.057 56.208 71.303 ;
        RECT  53.112 1.057 53.232 71.303 ;
        RECT  50.136 1.057 50.256 71.303 ;
        RECT  47.16 1.057 47.28 71.303 ;
        RECT  44.184 1.057 44.304 71.303 ;
        RECT  41.208 1.057 41.328 71.303 ;
        RECT  38.232 1.057 38.352 71.303 ;
        RECT  35.256 1.057 35.376 71.303 ;
        RECT  32.28 1.057 32.4 71.303 ;
        RECT  29.304 1.057 29.424 71.303 ;
        RECT  26.328 1.057 26.448 71.303 ;
        RECT  23.352 1.057 23.472 71.303 ;
        RECT  20.376 1.057 20.496 71.303 ;
        RECT  17.4 1.057 17.52 71.303 ;
        RECT  14.424 1.057 14.544 71.303 ;
        RECT  11.448 1.057 11.568 71.303 ;
        RECT  8.472 1.057 8.592 71.303 ;
        RECT  5.496 1.057 5.616 71.303 ;
        RECT  2.52 1.057 2.64 71.303 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT  71.16 1.071 71.28 71.289 ;
        RECT  68.184 1.071 68.304 71.289 ;
        RECT  65.208 1.071 65.328 71.289 ;
        RECT  62.232 1.071 62.352 71.289 ;
        RECT  59.256 1.071 59.376 71.289 ;
        RECT  56.28 1.071 56.4 71.289 ;
        RECT  53.304 1.071 53.424 71.289 ;
        RECT  50.328 1.071 50.448 71.289 ;
        RECT  47.352 1.071 47.472 71.289 ;
        RECT  44.376 1.071 44.496 71.289 ;
        RECT  41.4 1.071 41.52 71.289 ;
        RECT  38.424 1.071 38.544 71.289 ;
        RECT  35.448 1.071 35.568 71.289 ;
        RECT  32.472 1.071 32.592 71.289 ;
        RECT  29.496 1.071 29.616 71.289 ;
        RECT  26.52 1.071 26.64 71.289 ;
        RECT  23.544 1.071 23.664 71.289 ;
        RECT  20.568 1.071 20.688 71.289 ;
        RECT  17.592 1.071 17.712 71.289 ;
        RECT  14.616 1.071 14.736 71.289 ;
        RECT  11.64 1.071 11.76 71.289 ;
        RECT  8.664 1.071 8.784 71.289 ;
        RECT  5.688 1.071 5.808 71.289 ;
        RECT  2.712 1.071 2.832 71.289 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  0 0 73.44 72.36 ;
    LAYER LVTP ;
     RECT  0 0 73.44 72.36 ;
    LAYER RVTN ;
     RECT  0 0 73.44 72.36 ;
    LAYER RVTP ;
     RECT  0 0 73.44 72.36 ;
    LAYER SLVTN ;
     RECT  0 0 73.44 72.36 ;
    LAYER SLVTP ;
     RECT  0 0 73.44 72.36 ;
    LAYER M1 ;
     RECT  0 0 73.44 72.36 ;
    LAYER M2 ;
     RECT  0 0 73.44 72.36 ;
    LAYER M3 ;
     RECT  0 0 73.44 72.36 ;
    LAYER M4 ;
     RECT  0 0 73.44 72.36 ;
    LAYER M5 ;
     RECT  0 0 73.44 72.36 ;
  END
END npml_tile
END LIBRARY
