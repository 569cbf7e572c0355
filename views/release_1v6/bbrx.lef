# bbrx.lef, written by make views-lef from the final database
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO bbrx
  FOREIGN bbrx 0 0 ;
  CLASS BLOCK ;
  SIZE 1537.92 BY 1190.7 ;
  PIN adc_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 366.56 1 366.76 ;
    END
  END adc_clk
  PIN adc_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 232.16 1 232.36 ;
    END
  END adc_data[0]
  PIN adc_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 274.16 1 274.36 ;
    END
  END adc_data[10]
  PIN adc_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 278.36 1 278.56 ;
    END
  END adc_data[11]
  PIN adc_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 282.56 1 282.76 ;
    END
  END adc_data[12]
  PIN adc_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 286.76 1 286.96 ;
    END
  END adc_data[13]
  PIN adc_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 290.96 1 291.16 ;
    END
  END adc_data[14]
  PIN adc_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 295.16 1 295.36 ;
    END
  END adc_data[15]
  PIN adc_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 299.36 1 299.56 ;
    END
  END adc_data[16]
  PIN adc_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 303.56 1 303.76 ;
    END
  END adc_data[17]
  PIN adc_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 307.76 1 307.96 ;
    END
  END adc_data[18]
  PIN adc_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 311.96 1 312.16 ;
    END
  END adc_data[19]
  PIN adc_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 236.36 1 236.56 ;
    END
  END adc_data[1]
  PIN adc_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 316.16 1 316.36 ;
    END
  END adc_data[20]
  PIN adc_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 320.36 1 320.56 ;
    END
  END adc_data[21]
  PIN adc_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 324.56 1 324.76 ;
    END
  END adc_data[22]
  PIN adc_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 328.76 1 328.96 ;
    END
  END adc_data[23]
  PIN adc_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 332.96 1 333.16 ;
    END
  END adc_data[24]
  PIN adc_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 337.16 1 337.36 ;
    END
  END adc_data[25]
  PIN adc_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 341.36 1 341.56 ;
    END
  END adc_data[26]
  PIN adc_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 345.56 1 345.76 ;
    END
  END adc_data[27]
  PIN adc_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 349.76 1 349.96 ;
    END
  END adc_data[28]
  PIN adc_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 353.96 1 354.16 ;
    END
  END adc_data[29]
  PIN adc_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 240.56 1 240.76 ;
    END
  END adc_data[2]
  PIN adc_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 358.16 1 358.36 ;
    END
  END adc_data[30]
  PIN adc_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 362.36 1 362.56 ;
    END
  END adc_data[31]
  PIN adc_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 374.96 1 375.16 ;
    END
  END adc_data[32]
  PIN adc_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 379.16 1 379.36 ;
    END
  END adc_data[33]
  PIN adc_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 383.36 1 383.56 ;
    END
  END adc_data[34]
  PIN adc_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 387.56 1 387.76 ;
    END
  END adc_data[35]
  PIN adc_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 391.76 1 391.96 ;
    END
  END adc_data[36]
  PIN adc_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 395.96 1 396.16 ;
    END
  END adc_data[37]
  PIN adc_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 400.16 1 400.36 ;
    END
  END adc_data[38]
  PIN adc_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 404.36 1 404.56 ;
    END
  END adc_data[39]
  PIN adc_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 244.76 1 244.96 ;
    END
  END adc_data[3]
  PIN adc_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 408.56 1 408.76 ;
    END
  END adc_data[40]
  PIN adc_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 412.76 1 412.96 ;
    END
  END adc_data[41]
  PIN adc_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 416.96 1 417.16 ;
    END
  END adc_data[42]
  PIN adc_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 421.16 1 421.36 ;
    END
  END adc_data[43]
  PIN adc_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 425.36 1 425.56 ;
    END
  END adc_data[44]
  PIN adc_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 429.56 1 429.76 ;
    END
  END adc_data[45]
  PIN adc_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 433.76 1 433.96 ;
    END
  END adc_data[46]
  PIN adc_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 437.96 1 438.16 ;
    END
  END adc_data[47]
  PIN adc_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 442.16 1 442.36 ;
    END
  END adc_data[48]
  PIN adc_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 446.36 1 446.56 ;
    END
  END adc_data[49]
  PIN adc_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 248.96 1 249.16 ;
    END
  END adc_data[4]
  PIN adc_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 450.56 1 450.76 ;
    END
  END adc_data[50]
  PIN adc_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 454.76 1 454.96 ;
    END
  END adc_data[51]
  PIN adc_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 458.96 1 459.16 ;
    END
  END adc_data[52]
  PIN adc_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 463.16 1 463.36 ;
    END
  END adc_data[53]
  PIN adc_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 467.36 1 467.56 ;
    END
  END adc_data[54]
  PIN adc_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 471.56 1 471.76 ;
    END
  END adc_data[55]
  PIN adc_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 475.76 1 475.96 ;
    END
  END adc_data[56]
  PIN adc_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 479.96 1 480.16 ;
    END
  END adc_data[57]
  PIN adc_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 484.16 1 484.36 ;
    END
  END adc_data[58]
  PIN adc_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 488.36 1 488.56 ;
    END
  END adc_data[59]
  PIN adc_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 253.16 1 253.36 ;
    END
  END adc_data[5]
  PIN adc_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 492.56 1 492.76 ;
    END
  END adc_data[60]
  PIN adc_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 496.76 1 496.96 ;
    END
  END adc_data[61]
  PIN adc_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 500.96 1 501.16 ;
    END
  END adc_data[62]
  PIN adc_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 505.16 1 505.36 ;
    END
  END adc_data[63]
  PIN adc_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 257.36 1 257.56 ;
    END
  END adc_data[6]
  PIN adc_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 261.56 1 261.76 ;
    END
  END adc_data[7]
  PIN adc_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 265.76 1 265.96 ;
    END
  END adc_data[8]
  PIN adc_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 269.96 1 270.16 ;
    END
  END adc_data[9]
  PIN adc_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 370.76 1 370.96 ;
    END
  END adc_rst_n
  PIN ahb_haddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  726.62 1189.7 726.82 1190.7 ;
    END
  END ahb_haddr[0]
  PIN ahb_haddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  736.22 1189.7 736.42 1190.7 ;
    END
  END ahb_haddr[10]
  PIN ahb_haddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  737.18 1189.7 737.38 1190.7 ;
    END
  END ahb_haddr[11]
  PIN ahb_haddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  727.58 1189.7 727.78 1190.7 ;
    END
  END ahb_haddr[1]
  PIN ahb_haddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  728.54 1189.7 728.74 1190.7 ;
    END
  END ahb_haddr[2]
  PIN ahb_haddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  729.5 1189.7 729.7 1190.7 ;
    END
  END ahb_haddr[3]
  PIN ahb_haddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  730.46 1189.7 730.66 1190.7 ;
    END
  END ahb_haddr[4]
  PIN ahb_haddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  731.42 1189.7 731.62 1190.7 ;
    END
  END ahb_haddr[5]
  PIN ahb_haddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  732.38 1189.7 732.58 1190.7 ;
    END
  END ahb_haddr[6]
  PIN ahb_haddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  733.34 1189.7 733.54 1190.7 ;
    END
  END ahb_haddr[7]
  PIN ahb_haddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  734.3 1189.7 734.5 1190.7 ;
    END
  END ahb_haddr[8]
  PIN ahb_haddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  735.26 1189.7 735.46 1190.7 ;
    END
  END ahb_haddr[9]
  PIN ahb_hrdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  738.14 1189.7 738.34 1190.7 ;
    END
  END ahb_hrdata[0]
  PIN ahb_hrdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  747.74 1189.7 747.94 1190.7 ;
    END
  END ahb_hrdata[10]
  PIN ahb_hrdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  748.7 1189.7 748.9 1190.7 ;
    END
  END ahb_hrdata[11]
  PIN ahb_hrdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  749.66 1189.7 749.86 1190.7 ;
    END
  END ahb_hrdata[12]
  PIN ahb_hrdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  750.62 1189.7 750.82 1190.7 ;
    END
  END ahb_hrdata[13]
  PIN ahb_hrdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  751.58 1189.7 751.78 1190.7 ;
    END
  END ahb_hrdata[14]
  PIN ahb_hrdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  752.54 1189.7 752.74 1190.7 ;
    END
  END ahb_hrdata[15]
  PIN ahb_hrdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  753.5 1189.7 753.7 1190.7 ;
    END
  END ahb_hrdata[16]
  PIN ahb_hrdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  754.46 1189.7 754.66 1190.7 ;
    END
  END ahb_hrdata[17]
  PIN ahb_hrdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  755.42 1189.7 755.62 1190.7 ;
    END
  END ahb_hrdata[18]
  PIN ahb_hrdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  756.38 1189.7 756.58 1190.7 ;
    END
  END ahb_hrdata[19]
  PIN ahb_hrdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  739.1 1189.7 739.3 1190.7 ;
    END
  END ahb_hrdata[1]
  PIN ahb_hrdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  757.34 1189.7 757.54 1190.7 ;
    END
  END ahb_hrdata[20]
  PIN ahb_hrdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  758.3 1189.7 758.5 1190.7 ;
    END
  END ahb_hrdata[21]
  PIN ahb_hrdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  759.26 1189.7 759.46 1190.7 ;
    END
  END ahb_hrdata[22]
  PIN ahb_hrdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  760.22 1189.7 760.42 1190.7 ;
    END
  END ahb_hrdata[23]
  PIN ahb_hrdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  761.18 1189.7 761.38 1190.7 ;
    END
  END ahb_hrdata[24]
  PIN ahb_hrdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  762.14 1189.7 762.34 1190.7 ;
    END
  END ahb_hrdata[25]
  PIN ahb_hrdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  763.1 1189.7 763.3 1190.7 ;
    END
  END ahb_hrdata[26]
  PIN ahb_hrdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  764.06 1189.7 764.26 1190.7 ;
    END
  END ahb_hrdata[27]
  PIN ahb_hrdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  765.02 1189.7 765.22 1190.7 ;
    END
  END ahb_hrdata[28]
  PIN ahb_hrdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  765.98 1189.7 766.18 1190.7 ;
    END
  END ahb_hrdata[29]
  PIN ahb_hrdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  740.06 1189.7 740.26 1190.7 ;
    END
  END ahb_hrdata[2]
  PIN ahb_hrdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  766.94 1189.7 767.14 1190.7 ;
    END
  END ahb_hrdata[30]
  PIN ahb_hrdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  769.82 1189.7 770.02 1190.7 ;
    END
  END ahb_hrdata[31]
  PIN ahb_hrdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  741.02 1189.7 741.22 1190.7 ;
    END
  END ahb_hrdata[3]
  PIN ahb_hrdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  741.98 1189.7 742.18 1190.7 ;
    END
  END ahb_hrdata[4]
  PIN ahb_hrdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  742.94 1189.7 743.14 1190.7 ;
    END
  END ahb_hrdata[5]
  PIN ahb_hrdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  743.9 1189.7 744.1 1190.7 ;
    END
  END ahb_hrdata[6]
  PIN ahb_hrdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  744.86 1189.7 745.06 1190.7 ;
    END
  END ahb_hrdata[7]
  PIN ahb_hrdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  745.82 1189.7 746.02 1190.7 ;
    END
  END ahb_hrdata[8]
  PIN ahb_hrdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  746.78 1189.7 746.98 1190.7 ;
    END
  END ahb_hrdata[9]
  PIN ahb_hready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  770.78 1189.7 770.98 1190.7 ;
    END
  END ahb_hready
  PIN ahb_hreadyout
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  771.74 1189.7 771.94 1190.7 ;
    END
  END ahb_hreadyout
  PIN ahb_hresp
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  772.7 1189.7 772.9 1190.7 ;
    END
  END ahb_hresp
  PIN ahb_hsel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  773.66 1189.7 773.86 1190.7 ;
    END
  END ahb_hsel
  PIN ahb_hsize[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  774.62 1189.7 774.82 1190.7 ;
    END
  END ahb_hsize[0]
  PIN ahb_hsize[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  775.58 1189.7 775.78 1190.7 ;
    END
  END ahb_hsize[1]
  PIN ahb_hsize[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  776.54 1189.7 776.74 1190.7 ;
    END
  END ahb_hsize[2]
  PIN ahb_htrans[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  777.5 1189.7 777.7 1190.7 ;
    END
  END ahb_htrans[0]
  PIN ahb_htrans[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  778.46 1189.7 778.66 1190.7 ;
    END
  END ahb_htrans[1]
  PIN ahb_hwdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  779.42 1189.7 779.62 1190.7 ;
    END
  END ahb_hwdata[0]
  PIN ahb_hwdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  789.02 1189.7 789.22 1190.7 ;
    END
  END ahb_hwdata[10]
  PIN ahb_hwdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  789.98 1189.7 790.18 1190.7 ;
    END
  END ahb_hwdata[11]
  PIN ahb_hwdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  790.94 1189.7 791.14 1190.7 ;
    END
  END ahb_hwdata[12]
  PIN ahb_hwdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  791.9 1189.7 792.1 1190.7 ;
    END
  END ahb_hwdata[13]
  PIN ahb_hwdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  792.86 1189.7 793.06 1190.7 ;
    END
  END ahb_hwdata[14]
  PIN ahb_hwdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  793.82 1189.7 794.02 1190.7 ;
    END
  END ahb_hwdata[15]
  PIN ahb_hwdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  794.78 1189.7 794.98 1190.7 ;
    END
  END ahb_hwdata[16]
  PIN ahb_hwdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  795.74 1189.7 795.94 1190.7 ;
    END
  END ahb_hwdata[17]
  PIN ahb_hwdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  796.7 1189.7 796.9 1190.7 ;
    END
  END ahb_hwdata[18]
  PIN ahb_hwdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  797.66 1189.7 797.86 1190.7 ;
    END
  END ahb_hwdata[19]
  PIN ahb_hwdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  780.38 1189.7 780.58 1190.7 ;
    END
  END ahb_hwdata[1]
  PIN ahb_hwdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  798.62 1189.7 798.82 1190.7 ;
    END
  END ahb_hwdata[20]
  PIN ahb_hwdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  799.58 1189.7 799.78 1190.7 ;
    END
  END ahb_hwdata[21]
  PIN ahb_hwdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  800.54 1189.7 800.74 1190.7 ;
    END
  END ahb_hwdata[22]
  PIN ahb_hwdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  801.5 1189.7 801.7 1190.7 ;
    END
  END ahb_hwdata[23]
  PIN ahb_hwdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  802.46 1189.7 802.66 1190.7 ;
    END
  END ahb_hwdata[24]
  PIN ahb_hwdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  803.42 1189.7 803.62 1190.7 ;
    END
  END ahb_hwdata[25]
  PIN ahb_hwdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  804.38 1189.7 804.58 1190.7 ;
    END
  END ahb_hwdata[26]
  PIN ahb_hwdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  805.34 1189.7 805.54 1190.7 ;
    END
  END ahb_hwdata[27]
  PIN ahb_hwdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  806.3 1189.7 806.5 1190.7 ;
    END
  END ahb_hwdata[28]
  PIN ahb_hwdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  807.26 1189.7 807.46 1190.7 ;
    END
  END ahb_hwdata[29]
  PIN ahb_hwdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  781.34 1189.7 781.54 1190.7 ;
    END
  END ahb_hwdata[2]
  PIN ahb_hwdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  808.22 1189.7 808.42 1190.7 ;
    END
  END ahb_hwdata[30]
  PIN ahb_hwdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  809.18 1189.7 809.38 1190.7 ;
    END
  END ahb_hwdata[31]
  PIN ahb_hwdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  782.3 1189.7 782.5 1190.7 ;
    END
  END ahb_hwdata[3]
  PIN ahb_hwdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  783.26 1189.7 783.46 1190.7 ;
    END
  END ahb_hwdata[4]
  PIN ahb_hwdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  784.22 1189.7 784.42 1190.7 ;
    END
  END ahb_hwdata[5]
  PIN ahb_hwdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  785.18 1189.7 785.38 1190.7 ;
    END
  END ahb_hwdata[6]
  PIN ahb_hwdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  786.14 1189.7 786.34 1190.7 ;
    END
  END ahb_hwdata[7]
  PIN ahb_hwdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  787.1 1189.7 787.3 1190.7 ;
    END
  END ahb_hwdata[8]
  PIN ahb_hwdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  788.06 1189.7 788.26 1190.7 ;
    END
  END ahb_hwdata[9]
  PIN ahb_hwrite
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  810.14 1189.7 810.34 1190.7 ;
    END
  END ahb_hwrite
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1536.92 366.56 1537.92 366.76 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1536.92 370.76 1537.92 370.96 ;
    END
  END core_rst_n
  PIN fab_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  767.9 1189.7 768.1 1190.7 ;
    END
  END fab_clk
  PIN fab_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  768.86 1189.7 769.06 1190.7 ;
    END
  END fab_rst_n
  PIN irq
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  811.1 1189.7 811.3 1190.7 ;
    END
  END irq
  PIN mac_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1536.92 341.36 1537.92 341.56 ;
    END
  END mac_tdata[0]
  PIN mac_tdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1536.92 345.56 1537.92 345.76 ;
    END
  END mac_tdata[1]
  PIN mac_tdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1536.92 349.76 1537.92 349.96 ;
    END
  END mac_tdata[2]
  PIN mac_tdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1536.92 353.96 1537.92 354.16 ;
    END
  END mac_tdata[3]
  PIN mac_tdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1536.92 358.16 1537.92 358.36 ;
    END
  END mac_tdata[4]
  PIN mac_tdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1536.92 362.36 1537.92 362.56 ;
    END
  END mac_tdata[5]
  PIN mac_tdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1536.92 374.96 1537.92 375.16 ;
    END
  END mac_tdata[6]
  PIN mac_tdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1536.92 379.16 1537.92 379.36 ;
    END
  END mac_tdata[7]
  PIN mac_tlast
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1536.92 383.36 1537.92 383.56 ;
    END
  END mac_tlast
  PIN mac_tready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1536.92 387.56 1537.92 387.76 ;
    END
  END mac_tready
  PIN mac_tuser
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1536.92 391.76 1537.92 391.96 ;
    END
  END mac_tuser
  PIN mac_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1536.92 395.96 1537.92 396.16 ;
    END
  END mac_tvalid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  230.3 0 230.5 1 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  235.1 0 235.3 1 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  239.9 0 240.1 1 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  244.7 0 244.9 1 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  249.5 0 249.7 1 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  254.3 0 254.5 1 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  259.1 0 259.3 1 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  263.9 0 264.1 1 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  268.7 0 268.9 1 ;
    END
  END scan_in[7]
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  273.5 0 273.7 1 ;
    END
  END scan_mode
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1430.78 0 1430.98 1 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1435.58 0 1435.78 1 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1440.38 0 1440.58 1 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1445.18 0 1445.38 1 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1449.98 0 1450.18 1 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1454.78 0 1454.98 1 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1459.58 0 1459.78 1 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1464.38 0 1464.58 1 ;
    END
  END scan_out[7]
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  1469.3 1189.06 1471.5 1190.7 ;
        RECT  1469.3 0 1471.5 1.64 ;
        RECT  1469.3 0 1471.5 1190.7 ;
        RECT  1393.7 1189.06 1395.9 1190.7 ;
        RECT  1393.7 0 1395.9 1.64 ;
        RECT  1393.7 0 1395.9 1190.7 ;
        RECT  1318.1 1189.06 1320.3 1190.7 ;
        RECT  1318.1 0 1320.3 1.64 ;
        RECT  1318.1 0 1320.3 1190.7 ;
        RECT  1242.5 1189.06 1244.7 1190.7 ;
        RECT  1242.5 0 1244.7 1.64 ;
        RECT  1242.5 0 1244.7 1190.7 ;
        RECT  1166.9 1189.06 1169.1 1190.7 ;
        RECT  1166.9 0 1169.1 1.64 ;
        RECT  1166.9 0 1169.1 1190.7 ;
        RECT  1091.3 1189.06 1093.5 1190.7 ;
        RECT  1091.3 0 1093.5 1.64 ;
        RECT  1091.3 0 1093.5 1190.7 ;
        RECT  1015.7 1189.06 1017.9 1190.7 ;
        RECT  1015.7 0 1017.9 1.64 ;
        RECT  1015.7 0 1017.9 1190.7 ;
        RECT  940.1 1189.06 942.3 1190.7 ;
        RECT  940.1 0 942.3 1.64 ;
        RECT  940.1 0 942.3 1190.7 ;
        RECT  864.5 1189.06 866.7 1190.7 ;
        RECT  864.5 0 866.7 1.64 ;
        RECT  864.5 0 866.7 1190.7 ;
        RECT  788.9 1189.06 791.1 1190.7 ;
        RECT  788.9 0 791.1 1.64 ;
        RECT  788.9 0 791.1 1190.7 ;
        RECT  713.3 1189.06 715.5 1190.7 ;
        RECT  713.3 0 715.5 1.64 ;
        RECT  713.3 0 715.5 1190.7 ;
        RECT  637.7 1189.06 639.9 1190.7 ;
        RECT  637.7 0 639.9 1.64 ;
        RECT  637.7 0 639.9 1190.7 ;
        RECT  562.1 1189.06 564.3 1190.7 ;
        RECT  562.1 0 564.3 1.64 ;
        RECT  562.1 0 564.3 1190.7 ;
        RECT  486.5 1189.06 488.7 1190.7 ;
        RECT  486.5 0 488.7 1.64 ;
        RECT  486.5 0 488.7 1190.7 ;
        RECT  410.9 1189.06 413.1 1190.7 ;
        RECT  410.9 0 413.1 1.64 ;
        RECT  410.9 0 413.1 1190.7 ;
        RECT  335.3 1189.06 337.5 1190.7 ;
        RECT  335.3 0 337.5 1.64 ;
        RECT  335.3 0 337.5 1190.7 ;
        RECT  259.7 1189.06 261.9 1190.7 ;
        RECT  259.7 0 261.9 1.64 ;
        RECT  259.7 0 261.9 1190.7 ;
        RECT  184.1 1189.06 186.3 1190.7 ;
        RECT  184.1 0 186.3 1.64 ;
        RECT  184.1 0 186.3 1190.7 ;
        RECT  108.5 1189.06 110.7 1190.7 ;
        RECT  108.5 0 110.7 1.64 ;
        RECT  108.5 0 110.7 1190.7 ;
        RECT  32.9 1189.06 35.1 1190.7 ;
        RECT  32.9 0 35.1 1.64 ;
        RECT  32.9 0 35.1 1190.7 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  1507.1 1189.06 1509.3 1190.7 ;
        RECT  1507.1 0 1509.3 1.64 ;
        RECT  1507.1 0 1509.3 1190.7 ;
        RECT  1431.5 1189.06 1433.7 1190.7 ;
        RECT  1431.5 0 1433.7 1.64 ;
        RECT  1431.5 0 1433.7 1190.7 ;
        RECT  1355.9 1189.06 1358.1 1190.7 ;
        RECT  1355.9 0 1358.1 1.64 ;
        RECT  1355.9 0 1358.1 1190.7 ;
        RECT  1280.3 1189.06 1282.5 1190.7 ;
        RECT  1280.3 0 1282.5 1.64 ;
        RECT  1280.3 0 1282.5 1190.7 ;
        RECT  1204.7 1189.06 1206.9 1190.7 ;
        RECT  1204.7 0 1206.9 1.64 ;
        RECT  1204.7 0 1206.9 1190.7 ;
        RECT  1129.1 1189.06 1131.3 1190.7 ;
        RECT  1129.1 0 1131.3 1.64 ;
        RECT  1129.1 0 1131.3 1190.7 ;
        RECT  1053.5 1189.06 1055.7 1190.7 ;
        RECT  1053.5 0 1055.7 1.64 ;
        RECT  1053.5 0 1055.7 1190.7 ;
        RECT  977.9 1189.06 980.1 1190.7 ;
        RECT  977.9 0 980.1 1.64 ;
        RECT  977.9 0 980.1 1190.7 ;
        RECT  902.3 1189.06 904.5 1190.7 ;
        RECT  902.3 0 904.5 1.64 ;
        RECT  902.3 0 904.5 1190.7 ;
        RECT  826.7 1189.06 828.9 1190.7 ;
        RECT  826.7 0 828.9 1.64 ;
        RECT  826.7 0 828.9 1190.7 ;
        RECT  751.1 1189.06 753.3 1190.7 ;
        RECT  751.1 0 753.3 1.64 ;
        RECT  751.1 0 753.3 1190.7 ;
        RECT  675.5 1189.06 677.7 1190.7 ;
        RECT  675.5 0 677.7 1.64 ;
        RECT  675.5 0 677.7 1190.7 ;
        RECT  599.9 1189.06 602.1 1190.7 ;
        RECT  599.9 0 602.1 1.64 ;
        RECT  599.9 0 602.1 1190.7 ;
        RECT  524.3 1189.06 526.5 1190.7 ;
        RECT  524.3 0 526.5 1.64 ;
        RECT  524.3 0 526.5 1190.7 ;
        RECT  448.7 1189.06 450.9 1190.7 ;
        RECT  448.7 0 450.9 1.64 ;
        RECT  448.7 0 450.9 1190.7 ;
        RECT  373.1 1189.06 375.3 1190.7 ;
        RECT  373.1 0 375.3 1.64 ;
        RECT  373.1 0 375.3 1190.7 ;
        RECT  297.5 1189.06 299.7 1190.7 ;
        RECT  297.5 0 299.7 1.64 ;
        RECT  297.5 0 299.7 1190.7 ;
        RECT  221.9 1189.06 224.1 1190.7 ;
        RECT  221.9 0 224.1 1.64 ;
        RECT  221.9 0 224.1 1190.7 ;
        RECT  146.3 1189.06 148.5 1190.7 ;
        RECT  146.3 0 148.5 1.64 ;
        RECT  146.3 0 148.5 1190.7 ;
        RECT  70.7 1189.06 72.9 1190.7 ;
        RECT  70.7 0 72.9 1.64 ;
        RECT  70.7 0 72.9 1190.7 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0 0 1537.92 1190.7 ;
    LAYER Metal2 ;
     RECT  0 0 1537.92 1190.7 ;
    LAYER Metal3 ;
     RECT  0 0 1537.92 1190.7 ;
    LAYER Metal4 ;
     RECT  0 0 1537.92 1190.7 ;
    LAYER Metal5 ;
     RECT  0 0 1537.92 1190.7 ;
    LAYER TopMetal1 ;
     RECT  0 0 1537.92 1190.7 ;
  END
END bbrx
END LIBRARY
