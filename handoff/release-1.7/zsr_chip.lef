# zsr_chip lef view, written by flow/handoff.tcl from the 150 MHz grade's final.odb
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO zsr_chip
  FOREIGN zsr_chip 0 0 ;
  CLASS BLOCK ;
  SIZE 2460.78 BY 2460.78 ;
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
        RECT  875 2330 945 2400 ;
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
        RECT  2330 475 2400 545 ;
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
        RECT  60 1563 130 1633 ;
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
        RECT  60 1646 130 1716 ;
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
        RECT  60 1729 130 1799 ;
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
        RECT  60 1812 130 1882 ;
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
        RECT  60 1895 130 1965 ;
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
        RECT  60 1978 130 2048 ;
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
        RECT  475 60 545 130 ;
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
        RECT  595 60 665 130 ;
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
        RECT  715 60 785 130 ;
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
        RECT  835 60 905 130 ;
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
        RECT  955 60 1025 130 ;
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
        RECT  1075 60 1145 130 ;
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
        RECT  1195 60 1265 130 ;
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
        RECT  1315 60 1385 130 ;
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
        RECT  60 1397 130 1467 ;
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
        RECT  60 1480 130 1550 ;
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
        RECT  355 60 425 130 ;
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
        RECT  2330 1195 2400 1265 ;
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
        RECT  2330 555 2400 625 ;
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
        RECT  2330 1515 2400 1585 ;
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
        RECT  2330 1595 2400 1665 ;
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
        RECT  2330 1675 2400 1745 ;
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
        RECT  2330 1755 2400 1825 ;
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
        RECT  2330 1835 2400 1905 ;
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
        RECT  2330 1915 2400 1985 ;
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
        RECT  2330 635 2400 705 ;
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
        RECT  2330 715 2400 785 ;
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
        RECT  2330 795 2400 865 ;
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
        RECT  2330 875 2400 945 ;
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
        RECT  2330 955 2400 1025 ;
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
        RECT  2330 1035 2400 1105 ;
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
        RECT  2330 1115 2400 1185 ;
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
        RECT  2330 1355 2400 1425 ;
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
        RECT  2330 1435 2400 1505 ;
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
        RECT  2330 1275 2400 1345 ;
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
        RECT  1195 2330 1265 2400 ;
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
        RECT  1515 2330 1585 2400 ;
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
        RECT  1035 2330 1105 2400 ;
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
        RECT  1355 2330 1425 2400 ;
    END
  END test_mode
  PIN IOVDD
    DIRECTION INPUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  60 2061 130 2131 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1435 60 1505 130 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  395 2330 465 2400 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2330 2075 2400 2145 ;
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
        RECT  2035 60 2105 130 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1995 2330 2065 2400 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2330 315 2400 385 ;
    END
  END IOVSS
  PIN VDD
    DIRECTION INPUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  60 1314 130 1384 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1795 60 1865 130 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1555 60 1625 130 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1675 2330 1745 2400 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  555 2330 625 2400 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2330 1995 2400 2065 ;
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
        RECT  1915 60 1985 130 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1675 60 1745 130 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1835 2330 1905 2400 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  715 2330 785 2400 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2330 395 2400 465 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 2460.78 2460.78 ;
    LAYER Metal2 ;
     RECT  0 0 2460.78 2460.78 ;
    LAYER Metal3 ;
     RECT  0 0 2460.78 2460.78 ;
    LAYER Metal4 ;
     RECT  0 0 2460.78 2460.78 ;
    LAYER Metal5 ;
     RECT  60 60 2400 2400 ;
    LAYER TopMetal1 ;
     RECT  0 0 2460.78 2460.78 ;
    LAYER TopMetal2 ;
     RECT  0 0 2460.78 2460.78 ;
  END
END zsr_chip
END LIBRARY
