# zsr_chip lef view, written by flow/handoff.tcl from final.odb
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO zsr_chip
  FOREIGN zsr_chip 0 0 ;
  CLASS BLOCK ;
  SIZE 2525.04 BY 2525.04 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  895 2395 965 2465 ;
    END
  END core_clk
  PIN host_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  2395 481 2465 551 ;
    END
  END host_ready
  PIN link_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  60 1181 130 1251 ;
    END
  END link_clk
  PIN link_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  60 407 130 477 ;
    END
  END link_data[0]
  PIN link_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  60 1611 130 1681 ;
    END
  END link_data[10]
  PIN link_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  60 1697 130 1767 ;
    END
  END link_data[11]
  PIN link_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  60 1783 130 1853 ;
    END
  END link_data[12]
  PIN link_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  60 1869 130 1939 ;
    END
  END link_data[13]
  PIN link_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  60 1955 130 2025 ;
    END
  END link_data[14]
  PIN link_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  60 2041 130 2111 ;
    END
  END link_data[15]
  PIN link_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  607 60 677 130 ;
    END
  END link_data[16]
  PIN link_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  731 60 801 130 ;
    END
  END link_data[17]
  PIN link_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  855 60 925 130 ;
    END
  END link_data[18]
  PIN link_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  979 60 1049 130 ;
    END
  END link_data[19]
  PIN link_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  60 493 130 563 ;
    END
  END link_data[1]
  PIN link_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  1351 60 1421 130 ;
    END
  END link_data[20]
  PIN link_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  1475 60 1545 130 ;
    END
  END link_data[21]
  PIN link_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  1599 60 1669 130 ;
    END
  END link_data[22]
  PIN link_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  1723 60 1793 130 ;
    END
  END link_data[23]
  PIN link_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  60 579 130 649 ;
    END
  END link_data[2]
  PIN link_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  60 665 130 735 ;
    END
  END link_data[3]
  PIN link_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  60 751 130 821 ;
    END
  END link_data[4]
  PIN link_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  60 837 130 907 ;
    END
  END link_data[5]
  PIN link_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  60 923 130 993 ;
    END
  END link_data[6]
  PIN link_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  60 1009 130 1079 ;
    END
  END link_data[7]
  PIN link_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  60 1439 130 1509 ;
    END
  END link_data[8]
  PIN link_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  60 1525 130 1595 ;
    END
  END link_data[9]
  PIN link_frame
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  60 1267 130 1337 ;
    END
  END link_frame
  PIN link_hold
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  359 60 429 130 ;
    END
  END link_hold
  PIN out_clk
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  2395 1219 2465 1289 ;
    END
  END out_clk
  PIN out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  2395 563 2465 633 ;
    END
  END out_data[0]
  PIN out_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  2395 1547 2465 1617 ;
    END
  END out_data[10]
  PIN out_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  2395 1629 2465 1699 ;
    END
  END out_data[11]
  PIN out_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  2395 1711 2465 1781 ;
    END
  END out_data[12]
  PIN out_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  2395 1793 2465 1863 ;
    END
  END out_data[13]
  PIN out_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  2395 1875 2465 1945 ;
    END
  END out_data[14]
  PIN out_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  2395 1957 2465 2027 ;
    END
  END out_data[15]
  PIN out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  2395 645 2465 715 ;
    END
  END out_data[1]
  PIN out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  2395 727 2465 797 ;
    END
  END out_data[2]
  PIN out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  2395 809 2465 879 ;
    END
  END out_data[3]
  PIN out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  2395 891 2465 961 ;
    END
  END out_data[4]
  PIN out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  2395 973 2465 1043 ;
    END
  END out_data[5]
  PIN out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  2395 1055 2465 1125 ;
    END
  END out_data[6]
  PIN out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  2395 1137 2465 1207 ;
    END
  END out_data[7]
  PIN out_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  2395 1383 2465 1453 ;
    END
  END out_data[8]
  PIN out_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  2395 1465 2465 1535 ;
    END
  END out_data[9]
  PIN out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  2395 1301 2465 1371 ;
    END
  END out_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  1225 2395 1295 2465 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  1555 2395 1625 2465 ;
    END
  END scan_en
  PIN test_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  1060 2395 1130 2465 ;
    END
  END test_clk
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  1390 2395 1460 2465 ;
    END
  END test_mode
  PIN IOVDD
    DIRECTION INPUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  60 2127 130 2197 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  483 60 553 130 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  400 2395 470 2465 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2395 2121 2465 2191 ;
    END
  END IOVDD
  PIN IOVSS
    DIRECTION INPUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT  60 321 130 391 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2095 60 2165 130 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2050 2395 2120 2465 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2395 317 2465 387 ;
    END
  END IOVSS
  PIN VDD
    DIRECTION INPUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  60 1353 130 1423 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1847 60 1917 130 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1103 60 1173 130 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1720 2395 1790 2465 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  565 2395 635 2465 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2395 2039 2465 2109 ;
    END
  END VDD
  PIN VSS
    DIRECTION INPUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT  60 1095 130 1165 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1971 60 2041 130 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1227 60 1297 130 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1885 2395 1955 2465 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  730 2395 800 2465 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2395 399 2465 469 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 2525.04 2525.04 ;
    LAYER Metal2 ;
     RECT  0 0 2525.04 2525.04 ;
    LAYER Metal3 ;
     RECT  0 0 2525.04 2525.04 ;
    LAYER Metal4 ;
     RECT  0 0 2525.04 2525.04 ;
    LAYER Metal5 ;
     RECT  60 60 2465 2465 ;
    LAYER TopMetal1 ;
     RECT  0 0 2525.04 2525.04 ;
    LAYER TopMetal2 ;
     RECT  0 0 2525.04 2525.04 ;
  END
END zsr_chip
END LIBRARY
