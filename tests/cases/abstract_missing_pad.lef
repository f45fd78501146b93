# Fault case of the views check: the abstract that make views wrote, with the port of one VSS bond pad taken out
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO cagayan
  FOREIGN cagayan 0 0 ;
  CLASS BLOCK ;
  SIZE 2640 BY 2640 ;
  PIN IOVDD
    DIRECTION INPUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  2500 1605 2570 1675 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2500 965 2570 1035 ;
    END
  END IOVDD
  PIN IOVSS
    DIRECTION INPUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT  2500 1925 2570 1995 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2500 645 2570 715 ;
    END
  END IOVSS
  PIN VDD
    DIRECTION INPUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  363.2 2082.04 2302.8 2088.04 ;
        RECT  363.2 2006.44 2290.8 2012.44 ;
        RECT  363.2 1628.44 2290.8 1634.44 ;
        RECT  363.2 1552.84 2276.8 1558.84 ;
        RECT  363.2 1174.84 2276.8 1180.84 ;
        RECT  363.2 1099.24 2302.8 1105.24 ;
        RECT  363.2 721.24 2302.8 727.24 ;
        RECT  363.2 645.64 2290.8 651.64 ;
        RECT  349.2 2233.24 2302.8 2239.24 ;
        RECT  349.2 2157.64 2302.8 2163.64 ;
        RECT  349.2 1704.04 2290.8 1710.04 ;
        RECT  349.2 1326.04 2276.8 1332.04 ;
        RECT  349.2 1250.44 2276.8 1256.44 ;
        RECT  349.2 796.84 2302.8 802.84 ;
        RECT  337.2 1930.84 2290.8 1936.84 ;
        RECT  337.2 1855.24 2290.8 1861.24 ;
        RECT  337.2 1779.64 2290.8 1785.64 ;
        RECT  337.2 1477.24 2276.8 1483.24 ;
        RECT  337.2 1401.64 2276.8 1407.64 ;
        RECT  337.2 1023.64 2302.8 1029.64 ;
        RECT  337.2 948.04 2302.8 954.04 ;
        RECT  337.2 872.44 2302.8 878.44 ;
        RECT  337.2 570.04 2290.8 576.04 ;
        RECT  337.2 494.44 2290.8 500.44 ;
        RECT  337.2 418.84 2276.8 424.84 ;
      LAYER TopMetal1 ;
        RECT  2230 340.44 2236 2298 ;
        RECT  2154.4 340.44 2160.4 2298 ;
        RECT  2078.8 340.44 2084.8 2298 ;
        RECT  2003.2 340.44 2009.2 2298 ;
        RECT  1927.6 340.44 1933.6 2298 ;
        RECT  1852 340.44 1858 2298 ;
        RECT  1776.4 340.44 1782.4 2298 ;
        RECT  1700.8 340.44 1706.8 2298 ;
        RECT  1625.2 340.44 1631.2 2298 ;
        RECT  1549.6 340.44 1555.6 2298 ;
        RECT  1474 340.44 1480 2298 ;
        RECT  1398.4 340.44 1404.4 2298 ;
        RECT  1322.8 340.44 1328.8 2298 ;
        RECT  1247.2 340.44 1253.2 2298 ;
        RECT  1171.6 340.44 1177.6 2298 ;
        RECT  1096 340.44 1102 2298 ;
        RECT  1020.4 340.44 1026.4 2298 ;
        RECT  944.8 340.44 950.8 2298 ;
        RECT  869.2 340.44 875.2 2298 ;
        RECT  793.6 340.44 799.6 2298 ;
        RECT  718 340.44 724 2298 ;
        RECT  642.4 340.44 648.4 2298 ;
        RECT  566.8 340.44 572.8 2298 ;
        RECT  491.2 340.44 497.2 2298 ;
        RECT  415.6 340.44 421.6 2298 ;
      LAYER TopMetal2 ;
        RECT  280 793.33 347.2 806.66 ;
        RECT  2292.8 2253.33 2360 2266.66 ;
        RECT  280 703.33 347.2 716.66 ;
        RECT  280 613.33 347.2 626.66 ;
        RECT  280 523.33 347.2 536.66 ;
        RECT  280 433.33 347.2 446.66 ;
        RECT  280 355.05 347.2 368.38 ;
        RECT  280 1243.33 347.2 1256.66 ;
        RECT  280 1153.33 347.2 1166.66 ;
        RECT  280 1063.33 347.2 1076.66 ;
        RECT  280 973.33 347.2 986.66 ;
        RECT  280 883.33 347.2 896.66 ;
        RECT  280 1693.33 347.2 1706.66 ;
        RECT  280 1603.33 347.2 1616.66 ;
        RECT  280 1513.33 347.2 1526.66 ;
        RECT  280 1423.33 347.2 1436.66 ;
        RECT  280 1333.33 347.2 1346.66 ;
        RECT  280 2233.33 347.2 2246.66 ;
        RECT  280 2143.33 347.2 2156.66 ;
        RECT  280 2053.33 347.2 2066.66 ;
        RECT  280 1963.33 347.2 1976.66 ;
        RECT  280 1873.33 347.2 1886.66 ;
        RECT  2292.8 1373.33 2360 1386.66 ;
        RECT  2292.8 355.07 2360 368.4 ;
        RECT  2292.8 1533.33 2360 1546.66 ;
        RECT  2292.8 1453.33 2360 1466.66 ;
        RECT  2292.8 1213.33 2360 1226.66 ;
        RECT  2292.8 1133.33 2360 1146.66 ;
        RECT  2292.8 1053.33 2360 1066.66 ;
        RECT  2292.8 893.33 2360 906.66 ;
        RECT  2292.8 813.33 2360 826.66 ;
        RECT  2292.8 733.33 2360 746.66 ;
        RECT  2292.8 2173.33 2360 2186.66 ;
        RECT  2292.8 2093.33 2360 2106.66 ;
        RECT  2292.8 2013.33 2360 2026.66 ;
        RECT  2292.8 1853.33 2360 1866.66 ;
        RECT  2292.8 1773.33 2360 1786.66 ;
        RECT  2292.8 1693.33 2360 1706.66 ;
        RECT  2292.8 573.33 2360 586.66 ;
        RECT  2292.8 493.33 2360 506.66 ;
        RECT  2292.8 1293.33 2360 1306.66 ;
        RECT  2292.8 1933.33 2360 1946.66 ;
        RECT  2292.8 653.33 2360 666.66 ;
        RECT  2292.8 1613.33 2360 1626.66 ;
        RECT  2292.8 973.33 2360 986.66 ;
        RECT  337.2 2288 2302.8 2298 ;
        RECT  337.2 340.44 2302.8 350.44 ;
      LAYER TopMetal1 ;
        RECT  2292.8 340.44 2302.8 2298 ;
        RECT  337.2 340.44 347.2 2298 ;
      LAYER TopMetal2 ;
        RECT  70 1775 140 1845 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1363 70 1433 140 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1880 2500 1950 2570 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1335 2500 1405 2570 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  681 2500 751 2570 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2500 405 2570 475 ;
    END
  END VDD
  PIN VSS
    DIRECTION INPUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT  363.2 1893.04 2276.8 1899.04 ;
        RECT  363.2 1363.84 2290.8 1369.84 ;
        RECT  363.2 910.24 2276.8 916.24 ;
        RECT  363.2 834.64 2276.8 840.64 ;
        RECT  363.2 456.64 2302.8 462.64 ;
        RECT  363.2 381.04 2276.8 387.04 ;
        RECT  349.2 2044.24 2276.8 2050.24 ;
        RECT  349.2 1968.64 2276.8 1974.64 ;
        RECT  349.2 1515.04 2302.8 1521.04 ;
        RECT  349.2 1439.44 2302.8 1445.44 ;
        RECT  349.2 1061.44 2290.8 1067.44 ;
        RECT  349.2 985.84 2290.8 991.84 ;
        RECT  349.2 607.84 2276.8 613.84 ;
        RECT  349.2 532.24 2276.8 538.24 ;
        RECT  337.2 2195.44 2276.8 2201.44 ;
        RECT  337.2 2119.84 2276.8 2125.84 ;
        RECT  337.2 1817.44 2302.8 1823.44 ;
        RECT  337.2 1741.84 2302.8 1747.84 ;
        RECT  337.2 1666.24 2302.8 1672.24 ;
        RECT  337.2 1590.64 2302.8 1596.64 ;
        RECT  337.2 1288.24 2290.8 1294.24 ;
        RECT  337.2 1212.64 2290.8 1218.64 ;
        RECT  337.2 1137.04 2290.8 1143.04 ;
        RECT  337.2 759.04 2276.8 765.04 ;
        RECT  337.2 683.44 2276.8 689.44 ;
      LAYER TopMetal1 ;
        RECT  2267.8 340.44 2273.8 2298 ;
        RECT  2192.2 340.44 2198.2 2298 ;
        RECT  2116.6 340.44 2122.6 2298 ;
        RECT  2041 340.44 2047 2298 ;
        RECT  1965.4 340.44 1971.4 2298 ;
        RECT  1889.8 340.44 1895.8 2298 ;
        RECT  1814.2 340.44 1820.2 2298 ;
        RECT  1738.6 340.44 1744.6 2298 ;
        RECT  1663 340.44 1669 2298 ;
        RECT  1587.4 340.44 1593.4 2298 ;
        RECT  1511.8 340.44 1517.8 2298 ;
        RECT  1436.2 340.44 1442.2 2298 ;
        RECT  1360.6 340.44 1366.6 2298 ;
        RECT  1285 340.44 1291 2298 ;
        RECT  1209.4 340.44 1215.4 2298 ;
        RECT  1133.8 340.44 1139.8 2298 ;
        RECT  1058.2 340.44 1064.2 2298 ;
        RECT  982.6 340.44 988.6 2298 ;
        RECT  907 340.44 913 2298 ;
        RECT  831.4 340.44 837.4 2298 ;
        RECT  755.8 340.44 761.8 2298 ;
        RECT  680.2 340.44 686.2 2298 ;
        RECT  604.6 340.44 610.6 2298 ;
        RECT  529 340.44 535 2298 ;
        RECT  453.4 340.44 459.4 2298 ;
        RECT  377.8 340.44 383.8 2298 ;
      LAYER TopMetal2 ;
        RECT  300 819.99 361.2 833.32 ;
        RECT  300 1790 361.2 1810 ;
        RECT  2278.8 420 2340 440 ;
        RECT  300 729.99 361.2 743.32 ;
        RECT  300 639.99 361.2 653.32 ;
        RECT  300 549.99 361.2 563.32 ;
        RECT  300 459.99 361.2 473.32 ;
        RECT  300 373.42 361.2 386.75 ;
        RECT  300 1269.99 361.2 1283.32 ;
        RECT  300 1179.99 361.2 1193.32 ;
        RECT  300 1089.99 361.2 1103.32 ;
        RECT  300 999.99 361.2 1013.32 ;
        RECT  300 909.99 361.2 923.32 ;
        RECT  300 1719.99 361.2 1733.32 ;
        RECT  300 1629.99 361.2 1643.32 ;
        RECT  300 1539.99 361.2 1553.32 ;
        RECT  300 1449.99 361.2 1463.32 ;
        RECT  300 1359.99 361.2 1373.32 ;
        RECT  300 2255.07 361.2 2268.4 ;
        RECT  300 2169.99 361.2 2183.32 ;
        RECT  300 2079.99 361.2 2093.32 ;
        RECT  300 1989.99 361.2 2003.32 ;
        RECT  300 1899.99 361.2 1913.32 ;
        RECT  2278.8 1399.99 2340 1413.32 ;
        RECT  2278.8 373.44 2340 386.77 ;
        RECT  2278.8 1559.99 2340 1573.32 ;
        RECT  2278.8 1479.99 2340 1493.32 ;
        RECT  2278.8 1239.99 2340 1253.32 ;
        RECT  2278.8 1159.99 2340 1173.32 ;
        RECT  2278.8 1079.99 2340 1093.32 ;
        RECT  2278.8 919.99 2340 933.32 ;
        RECT  2278.8 839.99 2340 853.32 ;
        RECT  2278.8 759.99 2340 773.32 ;
        RECT  2278.8 2199.99 2340 2213.32 ;
        RECT  2278.8 2119.99 2340 2133.32 ;
        RECT  2278.8 2039.99 2340 2053.32 ;
        RECT  2278.8 1879.99 2340 1893.32 ;
        RECT  2278.8 1799.99 2340 1813.32 ;
        RECT  2278.8 1719.99 2340 1733.32 ;
        RECT  2278.8 599.99 2340 613.32 ;
        RECT  2278.8 519.99 2340 533.32 ;
        RECT  2278.8 1319.99 2340 1333.32 ;
        RECT  2278.8 1959.99 2340 1973.32 ;
        RECT  2278.8 679.99 2340 693.32 ;
        RECT  2278.8 1639.99 2340 1653.32 ;
        RECT  2278.8 999.99 2340 1013.32 ;
        RECT  351.2 2274 2288.8 2284 ;
        RECT  351.2 354.44 2288.8 364.44 ;
      LAYER TopMetal1 ;
        RECT  2278.8 354.44 2288.8 2284 ;
        RECT  351.2 354.44 361.2 2284 ;
      LAYER TopMetal2 ;
        RECT  70 785 140 855 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2098 2500 2168 2570 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1553 2500 1623 2570 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1008 2500 1078 2570 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2500 2245 2570 2315 ;
    END
  END VSS
  PIN bist_done
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  1989 2500 2059 2570 ;
    END
  END bist_done
  PIN bist_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  1771 2500 1841 2570 ;
    END
  END bist_en
  PIN bist_fail
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  2207 2500 2277 2570 ;
    END
  END bist_fail
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  331 70 401 140 ;
    END
  END clk_core
  PIN clk_link
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  354 2500 424 2570 ;
    END
  END clk_link
  PIN out_clk
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  2500 1285 2570 1355 ;
    END
  END out_clk
  PIN out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  2500 485 2570 555 ;
    END
  END out_data[0]
  PIN out_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  2500 1685 2570 1755 ;
    END
  END out_data[10]
  PIN out_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  2500 1765 2570 1835 ;
    END
  END out_data[11]
  PIN out_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  2500 1845 2570 1915 ;
    END
  END out_data[12]
  PIN out_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  2500 2005 2570 2075 ;
    END
  END out_data[13]
  PIN out_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  2500 2085 2570 2155 ;
    END
  END out_data[14]
  PIN out_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  2500 2165 2570 2235 ;
    END
  END out_data[15]
  PIN out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  2500 565 2570 635 ;
    END
  END out_data[1]
  PIN out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  2500 725 2570 795 ;
    END
  END out_data[2]
  PIN out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  2500 805 2570 875 ;
    END
  END out_data[3]
  PIN out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  2500 885 2570 955 ;
    END
  END out_data[4]
  PIN out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  2500 1045 2570 1115 ;
    END
  END out_data[5]
  PIN out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  2500 1125 2570 1195 ;
    END
  END out_data[6]
  PIN out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  2500 1205 2570 1275 ;
    END
  END out_data[7]
  PIN out_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  2500 1445 2570 1515 ;
    END
  END out_data[8]
  PIN out_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  2500 1525 2570 1595 ;
    END
  END out_data[9]
  PIN out_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  2500 325 2570 395 ;
    END
  END out_ready
  PIN out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  2500 1365 2570 1435 ;
    END
  END out_valid
  PIN port0_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 1865 140 1935 ;
    END
  END port0_data[0]
  PIN port0_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 1955 140 2025 ;
    END
  END port0_data[1]
  PIN port0_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 2045 140 2115 ;
    END
  END port0_data[2]
  PIN port0_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 2135 140 2205 ;
    END
  END port0_data[3]
  PIN port0_strobe
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 2225 140 2295 ;
    END
  END port0_strobe
  PIN port1_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 1325 140 1395 ;
    END
  END port1_data[0]
  PIN port1_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 1415 140 1485 ;
    END
  END port1_data[1]
  PIN port1_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 1505 140 1575 ;
    END
  END port1_data[2]
  PIN port1_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 1595 140 1665 ;
    END
  END port1_data[3]
  PIN port1_strobe
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 1685 140 1755 ;
    END
  END port1_strobe
  PIN port2_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 875 140 945 ;
    END
  END port2_data[0]
  PIN port2_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 965 140 1035 ;
    END
  END port2_data[1]
  PIN port2_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 1055 140 1125 ;
    END
  END port2_data[2]
  PIN port2_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 1145 140 1215 ;
    END
  END port2_data[3]
  PIN port2_strobe
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 1235 140 1305 ;
    END
  END port2_strobe
  PIN port3_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 335 140 405 ;
    END
  END port3_data[0]
  PIN port3_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 425 140 495 ;
    END
  END port3_data[1]
  PIN port3_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 515 140 585 ;
    END
  END port3_data[2]
  PIN port3_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 605 140 675 ;
    END
  END port3_data[3]
  PIN port3_strobe
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 695 140 765 ;
    END
  END port3_strobe
  PIN port4_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  503 70 573 140 ;
    END
  END port4_data[0]
  PIN port4_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  589 70 659 140 ;
    END
  END port4_data[1]
  PIN port4_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  675 70 745 140 ;
    END
  END port4_data[2]
  PIN port4_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  761 70 831 140 ;
    END
  END port4_data[3]
  PIN port4_strobe
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  847 70 917 140 ;
    END
  END port4_strobe
  PIN port5_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  933 70 1003 140 ;
    END
  END port5_data[0]
  PIN port5_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  1019 70 1089 140 ;
    END
  END port5_data[1]
  PIN port5_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  1105 70 1175 140 ;
    END
  END port5_data[2]
  PIN port5_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  1191 70 1261 140 ;
    END
  END port5_data[3]
  PIN port5_strobe
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  1277 70 1347 140 ;
    END
  END port5_strobe
  PIN port6_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  1449 70 1519 140 ;
    END
  END port6_data[0]
  PIN port6_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  1535 70 1605 140 ;
    END
  END port6_data[1]
  PIN port6_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  1621 70 1691 140 ;
    END
  END port6_data[2]
  PIN port6_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  1707 70 1777 140 ;
    END
  END port6_data[3]
  PIN port6_strobe
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  1793 70 1863 140 ;
    END
  END port6_strobe
  PIN port7_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  1879 70 1949 140 ;
    END
  END port7_data[0]
  PIN port7_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  1965 70 2035 140 ;
    END
  END port7_data[1]
  PIN port7_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  2051 70 2121 140 ;
    END
  END port7_data[2]
  PIN port7_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  2137 70 2207 140 ;
    END
  END port7_data[3]
  PIN port7_strobe
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  2223 70 2293 140 ;
    END
  END port7_strobe
  PIN rst_core_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  1117 2500 1187 2570 ;
    END
  END rst_core_n
  PIN rst_link_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  1226 2500 1296 2570 ;
    END
  END rst_link_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  1662 2500 1732 2570 ;
    END
  END scan_en
  PIN spi_cs_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  572 2500 642 2570 ;
    END
  END spi_cs_n
  PIN spi_miso
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  899 2500 969 2570 ;
    END
  END spi_miso
  PIN spi_mosi
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  790 2500 860 2570 ;
    END
  END spi_mosi
  PIN spi_sclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  463 2500 533 2570 ;
    END
  END spi_sclk
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  1444 2500 1514 2570 ;
    END
  END test_mode
  OBS
    LAYER Metal1 ;
     RECT  0 0 2640 2640 ;
    LAYER Metal2 ;
     RECT  0 0 2640 2640 ;
    LAYER Metal3 ;
     RECT  0 0 2640 2640 ;
    LAYER Metal4 ;
     RECT  0 0 2640 2640 ;
    LAYER Metal5 ;
     RECT  0 0 2640 2640 ;
    LAYER TopMetal1 ;
     RECT  0 0 2640 2640 ;
    LAYER TopMetal2 ;
     RECT  70 70 2570 2570 ;
  END
END cagayan
END LIBRARY
