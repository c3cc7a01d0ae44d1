# zsr_chip lef view, written by flow/handoff.tcl from release 1.3's final.odb
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO zsr_chip
  FOREIGN zsr_chip 0 0 ;
  CLASS BLOCK ;
  SIZE 2468.34 BY 2468.34 ;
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
        RECT  917 2338 987 2408 ;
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
        RECT  2338 475 2408 545 ;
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
        RECT  60 1148 130 1218 ;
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
        RECT  60 401 130 471 ;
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
        RECT  60 1571 130 1641 ;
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
        RECT  60 1654 130 1724 ;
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
        RECT  60 1737 130 1807 ;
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
        RECT  60 1820 130 1890 ;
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
        RECT  60 1903 130 1973 ;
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
        RECT  60 1986 130 2056 ;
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
        RECT  455 60 525 130 ;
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
        RECT  565 60 635 130 ;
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
        RECT  675 60 745 130 ;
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
        RECT  785 60 855 130 ;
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
        RECT  60 484 130 554 ;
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
        RECT  895 60 965 130 ;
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
        RECT  1005 60 1075 130 ;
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
        RECT  1115 60 1185 130 ;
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
        RECT  1225 60 1295 130 ;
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
        RECT  60 567 130 637 ;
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
        RECT  60 650 130 720 ;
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
        RECT  60 733 130 803 ;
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
        RECT  60 816 130 886 ;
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
        RECT  60 899 130 969 ;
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
        RECT  60 982 130 1052 ;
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
        RECT  60 1405 130 1475 ;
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
        RECT  60 1488 130 1558 ;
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
        RECT  60 1231 130 1301 ;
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
        RECT  345 60 415 130 ;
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
        RECT  2338 1195 2408 1265 ;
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
        RECT  2338 555 2408 625 ;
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
        RECT  2338 1515 2408 1585 ;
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
        RECT  2338 1595 2408 1665 ;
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
        RECT  2338 1675 2408 1745 ;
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
        RECT  2338 1755 2408 1825 ;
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
        RECT  2338 1835 2408 1905 ;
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
        RECT  2338 1915 2408 1985 ;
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
        RECT  2338 635 2408 705 ;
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
        RECT  2338 715 2408 785 ;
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
        RECT  2338 795 2408 865 ;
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
        RECT  2338 875 2408 945 ;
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
        RECT  2338 955 2408 1025 ;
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
        RECT  2338 1035 2408 1105 ;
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
        RECT  2338 1115 2408 1185 ;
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
        RECT  2338 1355 2408 1425 ;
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
        RECT  2338 1435 2408 1505 ;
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
        RECT  2338 1275 2408 1345 ;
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
        RECT  1197 2338 1267 2408 ;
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
        RECT  1477 2338 1547 2408 ;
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
        RECT  1057 2338 1127 2408 ;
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
        RECT  1337 2338 1407 2408 ;
    END
  END test_mode
  PIN IOVDD
    DIRECTION INPUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  60 2073 130 2143 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1366 60 1436 130 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  375 2338 445 2408 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2338 2077 2408 2147 ;
    END
  END IOVDD
  PIN IOVSS
    DIRECTION INPUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT  60 318 130 388 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2040 60 2110 130 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2019 2338 2089 2408 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2338 315 2408 385 ;
    END
  END IOVSS
  PIN VDD
    DIRECTION INPUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  60 1318 130 1388 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1789 60 1859 130 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1507 60 1577 130 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1678 2338 1748 2408 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  576 2338 646 2408 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2338 1996 2408 2066 ;
    END
  END VDD
  PIN VSS
    DIRECTION INPUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT  60 1065 130 1135 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1930 60 2000 130 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1648 60 1718 130 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1879 2338 1949 2408 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  777 2338 847 2408 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2338 395 2408 465 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 2468.34 2468.34 ;
    LAYER Metal2 ;
     RECT  0 0 2468.34 2468.34 ;
    LAYER Metal3 ;
     RECT  0 0 2468.34 2468.34 ;
    LAYER Metal4 ;
     RECT  0 0 2468.34 2468.34 ;
    LAYER Metal5 ;
     RECT  60 60 2408 2408 ;
    LAYER TopMetal1 ;
     RECT  0 0 2468.34 2468.34 ;
    LAYER TopMetal2 ;
     RECT  0 0 2468.34 2468.34 ;
  END
END zsr_chip
END LIBRARY
