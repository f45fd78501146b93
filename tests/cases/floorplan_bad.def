VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cagayan ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2640000 2640000 ) ;
ROW ROW_0 CoreSite 357000 357000 N DO 4012 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 357000 2279220 FS DO 4012 BY 1 STEP 480 0 ;
COMPONENTS 132 ;
- u_pad_port3_data_0 sg13g2_IOPadIn + FIXED ( 140000 325455 ) E ;
- u_pad_port3_data_1 sg13g2_IOPadIn + FIXED ( 140000 416364 ) E ;
- u_pad_port3_data_2 sg13g2_IOPadIn + FIXED ( 140000 507273 ) E ;
- u_pad_port3_data_3 sg13g2_IOPadIn + FIXED ( 140000 598182 ) E ;
- u_pad_port3_strobe sg13g2_IOPadIn + FIXED ( 140000 689091 ) E ;
- u_pad_west_vss_1 sg13g2_IOPadVss + FIXED ( 140000 780000 ) E ;
- u_pad_port2_data_0 sg13g2_IOPadIn + FIXED ( 140000 870909 ) E ;
- u_pad_port2_data_1 sg13g2_IOPadIn + FIXED ( 140000 961818 ) E ;
- u_pad_port2_data_2 sg13g2_IOPadIn + FIXED ( 140000 1052727 ) E ;
- u_pad_port2_data_3 sg13g2_IOPadIn + FIXED ( 140000 1143636 ) E ;
- u_pad_port2_strobe sg13g2_IOPadIn + FIXED ( 140000 1234545 ) E ;
- u_pad_port1_data_0 sg13g2_IOPadIn + FIXED ( 140000 1325455 ) E ;
- u_pad_port1_data_1 sg13g2_IOPadIn + FIXED ( 140000 1416364 ) E ;
- u_pad_port1_data_2 sg13g2_IOPadIn + FIXED ( 140000 1507273 ) E ;
- u_pad_port1_data_3 sg13g2_IOPadIn + FIXED ( 140000 1598182 ) E ;
- u_pad_port1_strobe sg13g2_IOPadIn + FIXED ( 140000 1689091 ) E ;
- u_pad_west_vdd_1 sg13g2_IOPadVdd + FIXED ( 140000 1780000 ) E ;
- u_pad_port0_data_0 sg13g2_IOPadIn + FIXED ( 140000 1870909 ) E ;
- u_pad_port0_data_1 sg13g2_IOPadIn + FIXED ( 140000 1961818 ) E ;
- u_pad_port0_data_2 sg13g2_IOPadIn + FIXED ( 140000 2052727 ) E ;
- u_pad_port0_data_3 sg13g2_IOPadIn + FIXED ( 140000 2143636 ) E ;
- u_pad_port0_strobe sg13g2_IOPadIn + FIXED ( 140000 2234545 ) E ;
- u_pad_clk_core sg13g2_IOPadIn + FIXED ( 323478 140000 ) N ;
- u_pad_south_vss_2 sg13g2_IOPadVss + FIXED ( 410435 140000 ) N ;
- u_pad_port4_data_0 sg13g2_IOPadIn + FIXED ( 497391 140000 ) N ;
- u_pad_port4_data_1 sg13g2_IOPadIn + FIXED ( 584348 140000 ) N ;
- u_pad_port4_data_2 sg13g2_IOPadIn + FIXED ( 671304 140000 ) N ;
- u_pad_port4_data_3 sg13g2_IOPadIn + FIXED ( 758261 140000 ) N ;
- u_pad_port4_strobe sg13g2_IOPadIn + FIXED ( 845217 140000 ) N ;
- u_pad_port5_data_0 sg13g2_IOPadIn + FIXED ( 932174 140000 ) N ;
- u_pad_port5_data_1 sg13g2_IOPadIn + FIXED ( 1019130 140000 ) N ;
- u_pad_port5_data_2 sg13g2_IOPadIn + FIXED ( 1106087 140000 ) N ;
- u_pad_port5_data_3 sg13g2_IOPadIn + FIXED ( 1193043 140000 ) N ;
- u_pad_port5_strobe sg13g2_IOPadIn + FIXED ( 1280000 140000 ) N ;
- u_pad_south_vss_3 sg13g2_IOPadVss + FIXED ( 1366957 140000 ) N ;
- u_pad_port6_data_0 sg13g2_IOPadIn + FIXED ( 1453913 140000 ) N ;
- u_pad_port6_data_1 sg13g2_IOPadIn + FIXED ( 1540870 140000 ) N ;
- u_pad_port6_data_2 sg13g2_IOPadIn + FIXED ( 1627826 140000 ) N ;
- u_pad_port6_data_3 sg13g2_IOPadIn + FIXED ( 1714783 140000 ) N ;
- u_pad_port6_strobe sg13g2_IOPadIn + FIXED ( 1801739 140000 ) N ;
- u_pad_port7_data_0 sg13g2_IOPadIn + FIXED ( 1888696 140000 ) N ;
- u_pad_port7_data_1 sg13g2_IOPadIn + FIXED ( 1975652 140000 ) N ;
- u_pad_port7_data_2 sg13g2_IOPadIn + FIXED ( 2062609 140000 ) N ;
- u_pad_port7_data_3 sg13g2_IOPadIn + FIXED ( 2149565 140000 ) N ;
- u_pad_port7_strobe sg13g2_IOPadIn + FIXED ( 2236522 140000 ) N ;
- u_pad_out_ready sg13g2_IOPadIn + FIXED ( 2320000 318462 ) W ;
- u_pad_spi_miso sg13g2_IOPadOut30mA + FIXED ( 2320000 395385 ) W ;
- u_pad_east_vdd_2 sg13g2_IOPadVdd + FIXED ( 2320000 472308 ) W ;
- u_pad_out_data_0 sg13g2_IOPadOut30mA + FIXED ( 2320000 549231 ) W ;
- u_pad_out_data_1 sg13g2_IOPadOut30mA + FIXED ( 2320000 626154 ) W ;
- u_pad_east_iovss_1 sg13g2_IOPadIOVss + FIXED ( 2320000 703077 ) W ;
- u_pad_out_data_2 sg13g2_IOPadOut30mA + FIXED ( 2320000 780000 ) W ;
- u_pad_out_data_3 sg13g2_IOPadOut30mA + FIXED ( 2320000 856923 ) W ;
- u_pad_out_data_4 sg13g2_IOPadOut30mA + FIXED ( 2320000 933846 ) W ;
- u_pad_east_iovdd_1 sg13g2_IOPadIOVdd + FIXED ( 2320000 1010769 ) W ;
- u_pad_out_data_5 sg13g2_IOPadOut30mA + FIXED ( 2320000 1087692 ) W ;
- u_pad_out_data_6 sg13g2_IOPadOut30mA + FIXED ( 2320000 1164615 ) W ;
- u_pad_out_data_7 sg13g2_IOPadOut30mA + FIXED ( 2320000 1241538 ) W ;
- u_pad_out_clk sg13g2_IOPadOut30mA + FIXED ( 2320000 1318462 ) W ;
- u_pad_out_valid sg13g2_IOPadOut30mA + FIXED ( 2320000 1395385 ) W ;
- u_pad_out_data_8 sg13g2_IOPadOut30mA + FIXED ( 2320000 1472308 ) W ;
- u_pad_out_data_9 sg13g2_IOPadOut30mA + FIXED ( 2320000 1549231 ) W ;
- u_pad_east_iovdd_2 sg13g2_IOPadIOVdd + FIXED ( 2320000 1626154 ) W ;
- u_pad_out_data_10 sg13g2_IOPadOut30mA + FIXED ( 2320000 1703077 ) W ;
- u_pad_out_data_11 sg13g2_IOPadOut30mA + FIXED ( 2320000 1780000 ) W ;
- u_pad_out_data_12 sg13g2_IOPadOut30mA + FIXED ( 2320000 1856923 ) W ;
- u_pad_east_iovss_2 sg13g2_IOPadIOVss + FIXED ( 2320000 1933846 ) W ;
- u_pad_out_data_13 sg13g2_IOPadOut30mA + FIXED ( 2320000 2010769 ) W ;
- u_pad_out_data_14 sg13g2_IOPadOut30mA + FIXED ( 2320000 2087692 ) W ;
- u_pad_out_data_15 sg13g2_IOPadOut30mA + FIXED ( 2320000 2164615 ) W ;
- u_pad_east_vss_4 sg13g2_IOPadVss + FIXED ( 2320000 2241538 ) W ;
- u_pad_clk_link sg13g2_IOPadIn + FIXED ( 338824 2320000 ) S ;
- u_pad_spi_sclk sg13g2_IOPadIn + FIXED ( 456471 2320000 ) S ;
- u_pad_spi_cs_n sg13g2_IOPadIn + FIXED ( 574118 2320000 ) S ;
- u_pad_north_vdd_3 sg13g2_IOPadVdd + FIXED ( 691765 2320000 ) S ;
- u_pad_spi_mosi sg13g2_IOPadIn + FIXED ( 809412 2320000 ) S ;
- u_pad_north_vss_5 sg13g2_IOPadVss + FIXED ( 927059 2320000 ) S ;
- u_pad_rst_core_n sg13g2_IOPadIn + FIXED ( 1044706 2320000 ) S ;
- u_pad_rst_link_n sg13g2_IOPadIn + FIXED ( 1162353 2320000 ) S ;
- u_pad_north_vdd_4 sg13g2_IOPadVdd + FIXED ( 1280000 2320000 ) S ;
- u_pad_test_mode sg13g2_IOPadIn + FIXED ( 1397647 2320000 ) S ;
- u_pad_north_vss_6 sg13g2_IOPadVss + FIXED ( 1515294 2320000 ) S ;
- u_pad_scan_en sg13g2_IOPadIn + FIXED ( 1632941 2320000 ) S ;
- u_pad_bist_en sg13g2_IOPadIn + FIXED ( 1750588 2320000 ) S ;
- u_pad_north_vdd_5 sg13g2_IOPadVdd + FIXED ( 1868235 2320000 ) S ;
- u_pad_bist_done sg13g2_IOPadOut30mA + FIXED ( 1985882 2320000 ) S ;
- u_pad_north_vss_7 sg13g2_IOPadVss + FIXED ( 2103529 2320000 ) S ;
- u_pad_bist_fail sg13g2_IOPadOut30mA + FIXED ( 2221176 2320000 ) S ;
- u_sram_0 RM_IHPSG13_2P_256x32_c2_bm_bist + PLACED ( 420000 450000 ) FS ;
- u_sram_1 RM_IHPSG13_2P_256x32_c2_bm_bist + PLACED ( 420000 666970 ) N ;
- u_sram_2 RM_IHPSG13_2P_256x32_c2_bm_bist + PLACED ( 1250000 450000 ) FS ;
- u_sram_3 RM_IHPSG13_2P_256x32_c2_bm_bist + PLACED ( 1250000 666970 ) N ;
- u_sram_4 RM_IHPSG13_2P_256x32_c2_bm_bist + PLACED ( 420000 1100000 ) FS ;
- u_sram_5 RM_IHPSG13_2P_256x32_c2_bm_bist + PLACED ( 420000 1316970 ) N ;
- u_sram_6 RM_IHPSG13_2P_256x32_c2_bm_bist + PLACED ( 1250000 1100000 ) FS ;
- u_sram_7 RM_IHPSG13_2P_256x32_c2_bm_bist + PLACED ( 1250000 1316970 ) E ;
- u_sram_8 RM_IHPSG13_2P_256x32_c2_bm_bist + PLACED ( 420000 1700000 ) FS ;
- u_sram_9 RM_IHPSG13_2P_256x32_c2_bm_bist + PLACED ( 420000 1916970 ) N ;
- u_stray sg13g2_buf_1 + PLACED ( 395000 500000 ) N ;
- u_chain0_0 sg13g2_sdfrbpq_1 + PLACED ( 2050000 500000 ) N ;
- u_chain0_1 sg13g2_sdfrbpq_1 + PLACED ( 2070000 500000 ) N ;
- u_chain0_2 sg13g2_sdfrbpq_1 + PLACED ( 2090000 500000 ) N ;
- u_scan_mux_0 sg13g2_mux2_2 + PLACED ( 2150000 500000 ) N ;
- u_chain1_0 sg13g2_sdfrbpq_1 + PLACED ( 2050000 540000 ) N ;
- u_chain1_1 sg13g2_sdfrbpq_1 + PLACED ( 2070000 540000 ) N ;
- u_chain1_2 sg13g2_sdfrbpq_1 + PLACED ( 2090000 540000 ) N ;
- u_scan_mux_1 sg13g2_mux2_2 + PLACED ( 2150000 540000 ) N ;
- u_chain2_0 sg13g2_sdfrbpq_1 + PLACED ( 2050000 580000 ) N ;
- u_chain2_1 sg13g2_sdfrbpq_1 + PLACED ( 2070000 580000 ) N ;
- u_chain2_2 sg13g2_sdfrbpq_1 + PLACED ( 2090000 580000 ) N ;
- u_scan_mux_2 sg13g2_mux2_2 + PLACED ( 2150000 580000 ) N ;
- u_chain3_0 sg13g2_sdfrbpq_1 + PLACED ( 2050000 620000 ) N ;
- u_chain3_1 sg13g2_sdfrbpq_1 + PLACED ( 2070000 620000 ) N ;
- u_chain3_2 sg13g2_sdfrbpq_1 + PLACED ( 2090000 620000 ) N ;
- u_scan_mux_3 sg13g2_mux2_2 + PLACED ( 2150000 620000 ) N ;
- u_chain4_0 sg13g2_sdfrbpq_1 + PLACED ( 2050000 660000 ) N ;
- u_chain4_1 sg13g2_sdfrbpq_1 + PLACED ( 2070000 660000 ) N ;
- u_chain4_2 sg13g2_sdfrbpq_1 + PLACED ( 2090000 660000 ) N ;
- u_scan_mux_4 sg13g2_mux2_2 + PLACED ( 2150000 660000 ) N ;
- u_chain5_0 sg13g2_sdfrbpq_1 + PLACED ( 2050000 700000 ) N ;
- u_chain5_1 sg13g2_sdfrbpq_1 + PLACED ( 2070000 700000 ) N ;
- u_chain5_2 sg13g2_sdfrbpq_1 + PLACED ( 2090000 700000 ) N ;
- u_chain5_3 sg13g2_sdfrbpq_1 + PLACED ( 2110000 700000 ) N ;
- u_scan_mux_5 sg13g2_mux2_2 + PLACED ( 2150000 700000 ) N ;
- u_chain6_0 sg13g2_sdfrbpq_1 + PLACED ( 2050000 740000 ) N ;
- u_chain6_1 sg13g2_sdfrbpq_1 + PLACED ( 2070000 740000 ) N ;
- u_chain6_2 sg13g2_sdfrbpq_1 + PLACED ( 2090000 740000 ) N ;
- u_scan_mux_6 sg13g2_mux2_2 + PLACED ( 2150000 740000 ) N ;
- u_chain7_0 sg13g2_sdfrbpq_1 + PLACED ( 2050000 780000 ) N ;
- u_chain7_1 sg13g2_sdfrbpq_1 + PLACED ( 2070000 780000 ) N ;
- u_chain7_2 sg13g2_sdfrbpq_1 + PLACED ( 2090000 780000 ) N ;
- u_scan_mux_7 sg13g2_mux2_2 + PLACED ( 2150000 780000 ) N ;
END COMPONENTS
PINS 72 ;
- port3_data[0] + NET port3_data[0] + DIRECTION INPUT + USE SIGNAL ;
- port3_data[1] + NET port3_data[1] + DIRECTION INPUT + USE SIGNAL ;
- port3_data[2] + NET port3_data[2] + DIRECTION INPUT + USE SIGNAL ;
- port3_data[3] + NET port3_data[3] + DIRECTION INPUT + USE SIGNAL ;
- port3_strobe + NET port3_strobe + DIRECTION INPUT + USE SIGNAL ;
- port2_data[0] + NET port2_data[0] + DIRECTION INPUT + USE SIGNAL ;
- port2_data[1] + NET port2_data[1] + DIRECTION INPUT + USE SIGNAL ;
- port2_data[2] + NET port2_data[2] + DIRECTION INPUT + USE SIGNAL ;
- port2_data[3] + NET port2_data[3] + DIRECTION INPUT + USE SIGNAL ;
- port2_strobe + NET port2_strobe + DIRECTION INPUT + USE SIGNAL ;
- port1_data[0] + NET port1_data[0] + DIRECTION INPUT + USE SIGNAL ;
- port1_data[1] + NET port1_data[1] + DIRECTION INPUT + USE SIGNAL ;
- port1_data[2] + NET port1_data[2] + DIRECTION INPUT + USE SIGNAL ;
- port1_data[3] + NET port1_data[3] + DIRECTION INPUT + USE SIGNAL ;
- port1_strobe + NET port1_strobe + DIRECTION INPUT + USE SIGNAL ;
- port0_data[0] + NET port0_data[0] + DIRECTION INPUT + USE SIGNAL ;
- port0_data[1] + NET port0_data[1] + DIRECTION INPUT + USE SIGNAL ;
- port0_data[2] + NET port0_data[2] + DIRECTION INPUT + USE SIGNAL ;
- port0_data[3] + NET port0_data[3] + DIRECTION INPUT + USE SIGNAL ;
- port0_strobe + NET port0_strobe + DIRECTION INPUT + USE SIGNAL ;
- clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL ;
- port4_data[0] + NET port4_data[0] + DIRECTION INPUT + USE SIGNAL ;
- port4_data[1] + NET port4_data[1] + DIRECTION INPUT + USE SIGNAL ;
- port4_data[2] + NET port4_data[2] + DIRECTION INPUT + USE SIGNAL ;
- port4_data[3] + NET port4_data[3] + DIRECTION INPUT + USE SIGNAL ;
- port4_strobe + NET port4_strobe + DIRECTION INPUT + USE SIGNAL ;
- port5_data[0] + NET port5_data[0] + DIRECTION INPUT + USE SIGNAL ;
- port5_data[1] + NET port5_data[1] + DIRECTION INPUT + USE SIGNAL ;
- port5_data[2] + NET port5_data[2] + DIRECTION INPUT + USE SIGNAL ;
- port5_data[3] + NET port5_data[3] + DIRECTION INPUT + USE SIGNAL ;
- port5_strobe + NET port5_strobe + DIRECTION INPUT + USE SIGNAL ;
- port6_data[0] + NET port6_data[0] + DIRECTION INPUT + USE SIGNAL ;
- port6_data[1] + NET port6_data[1] + DIRECTION INPUT + USE SIGNAL ;
- port6_data[2] + NET port6_data[2] + DIRECTION INPUT + USE SIGNAL ;
- port6_data[3] + NET port6_data[3] + DIRECTION INPUT + USE SIGNAL ;
- port6_strobe + NET port6_strobe + DIRECTION INPUT + USE SIGNAL ;
- port7_data[0] + NET port7_data[0] + DIRECTION INPUT + USE SIGNAL ;
- port7_data[1] + NET port7_data[1] + DIRECTION INPUT + USE SIGNAL ;
- port7_data[2] + NET port7_data[2] + DIRECTION INPUT + USE SIGNAL ;
- port7_data[3] + NET port7_data[3] + DIRECTION INPUT + USE SIGNAL ;
- port7_strobe + NET port7_strobe + DIRECTION INPUT + USE SIGNAL ;
- out_ready + NET out_ready + DIRECTION INPUT + USE SIGNAL ;
- spi_miso + NET spi_miso + DIRECTION OUTPUT + USE SIGNAL ;
- out_data[0] + NET out_data[0] + DIRECTION OUTPUT + USE SIGNAL ;
- out_data[1] + NET out_data[1] + DIRECTION OUTPUT + USE SIGNAL ;
- out_data[2] + NET out_data[2] + DIRECTION OUTPUT + USE SIGNAL ;
- out_data[3] + NET out_data[3] + DIRECTION OUTPUT + USE SIGNAL ;
- out_data[4] + NET out_data[4] + DIRECTION OUTPUT + USE SIGNAL ;
- out_data[5] + NET out_data[5] + DIRECTION OUTPUT + USE SIGNAL ;
- out_data[6] + NET out_data[6] + DIRECTION OUTPUT + USE SIGNAL ;
- out_data[7] + NET out_data[7] + DIRECTION OUTPUT + USE SIGNAL ;
- out_clk + NET out_clk + DIRECTION OUTPUT + USE SIGNAL ;
- out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL ;
- out_data[8] + NET out_data[8] + DIRECTION OUTPUT + USE SIGNAL ;
- out_data[9] + NET out_data[9] + DIRECTION OUTPUT + USE SIGNAL ;
- out_data[10] + NET out_data[10] + DIRECTION OUTPUT + USE SIGNAL ;
- out_data[11] + NET out_data[11] + DIRECTION OUTPUT + USE SIGNAL ;
- out_data[12] + NET out_data[12] + DIRECTION OUTPUT + USE SIGNAL ;
- out_data[13] + NET out_data[13] + DIRECTION OUTPUT + USE SIGNAL ;
- out_data[14] + NET out_data[14] + DIRECTION OUTPUT + USE SIGNAL ;
- out_data[15] + NET out_data[15] + DIRECTION OUTPUT + USE SIGNAL ;
- clk_link + NET clk_link + DIRECTION INPUT + USE SIGNAL ;
- spi_sclk + NET spi_sclk + DIRECTION INPUT + USE SIGNAL ;
- spi_cs_n + NET spi_cs_n + DIRECTION INPUT + USE SIGNAL ;
- spi_mosi + NET spi_mosi + DIRECTION INPUT + USE SIGNAL ;
- rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL ;
- rst_link_n + NET rst_link_n + DIRECTION INPUT + USE SIGNAL ;
- test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
- bist_en + NET bist_en + DIRECTION INPUT + USE SIGNAL ;
- bist_done + NET bist_done + DIRECTION OUTPUT + USE SIGNAL ;
- bist_fail + NET bist_fail + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 113 ;
- port3_data[0] ( PIN port3_data[0] ) ( u_pad_port3_data_0 pad ) + USE SIGNAL ;
- port3_data[1] ( PIN port3_data[1] ) ( u_pad_port3_data_1 pad ) + USE SIGNAL ;
- port3_data[2] ( PIN port3_data[2] ) ( u_pad_port3_data_2 pad ) + USE SIGNAL ;
- port3_data[3] ( PIN port3_data[3] ) ( u_pad_port3_data_3 pad ) + USE SIGNAL ;
- port3_strobe ( PIN port3_strobe ) ( u_pad_port3_strobe pad ) + USE SIGNAL ;
- port2_data[0] ( PIN port2_data[0] ) ( u_pad_port2_data_0 pad ) + USE SIGNAL ;
- port2_data[1] ( PIN port2_data[1] ) ( u_pad_port2_data_1 pad ) + USE SIGNAL ;
- port2_data[2] ( PIN port2_data[2] ) ( u_pad_port2_data_2 pad ) + USE SIGNAL ;
- port2_data[3] ( PIN port2_data[3] ) ( u_pad_port2_data_3 pad ) + USE SIGNAL ;
- port2_strobe ( PIN port2_strobe ) ( u_pad_port2_strobe pad ) + USE SIGNAL ;
- port1_data[0] ( PIN port1_data[0] ) ( u_pad_port1_data_0 pad ) + USE SIGNAL ;
- port1_data[1] ( PIN port1_data[1] ) ( u_pad_port1_data_1 pad ) + USE SIGNAL ;
- port1_data[2] ( PIN port1_data[2] ) ( u_pad_port1_data_2 pad ) + USE SIGNAL ;
- port1_data[3] ( PIN port1_data[3] ) ( u_pad_port1_data_3 pad ) + USE SIGNAL ;
- port1_strobe ( PIN port1_strobe ) ( u_pad_port1_strobe pad ) + USE SIGNAL ;
- port0_data[0] ( PIN port0_data[0] ) ( u_pad_port0_data_0 pad ) + USE SIGNAL ;
- port0_data[1] ( PIN port0_data[1] ) ( u_pad_port0_data_1 pad ) + USE SIGNAL ;
- port0_data[2] ( PIN port0_data[2] ) ( u_pad_port0_data_2 pad ) + USE SIGNAL ;
- port0_data[3] ( PIN port0_data[3] ) ( u_pad_port0_data_3 pad ) + USE SIGNAL ;
- port0_strobe ( PIN port0_strobe ) ( u_pad_port0_strobe pad ) + USE SIGNAL ;
- clk_core ( PIN clk_core ) ( u_pad_clk_core pad ) + USE SIGNAL ;
- port4_data[0] ( PIN port4_data[0] ) ( u_pad_port4_data_0 pad ) + USE SIGNAL ;
- port4_data[1] ( PIN port4_data[1] ) ( u_pad_port4_data_1 pad ) + USE SIGNAL ;
- port4_data[2] ( PIN port4_data[2] ) ( u_pad_port4_data_2 pad ) + USE SIGNAL ;
- port4_data[3] ( PIN port4_data[3] ) ( u_pad_port4_data_3 pad ) + USE SIGNAL ;
- port4_strobe ( PIN port4_strobe ) ( u_pad_port4_strobe pad ) + USE SIGNAL ;
- port5_data[0] ( PIN port5_data[0] ) ( u_pad_port5_data_0 pad ) + USE SIGNAL ;
- port5_data[1] ( PIN port5_data[1] ) ( u_pad_port5_data_1 pad ) + USE SIGNAL ;
- port5_data[2] ( PIN port5_data[2] ) ( u_pad_port5_data_2 pad ) + USE SIGNAL ;
- port5_data[3] ( PIN port5_data[3] ) ( u_pad_port5_data_3 pad ) + USE SIGNAL ;
- port5_strobe ( PIN port5_strobe ) ( u_pad_port5_strobe pad ) + USE SIGNAL ;
- port6_data[0] ( PIN port6_data[0] ) ( u_pad_port6_data_0 pad ) + USE SIGNAL ;
- port6_data[1] ( PIN port6_data[1] ) ( u_pad_port6_data_1 pad ) + USE SIGNAL ;
- port6_data[2] ( PIN port6_data[2] ) ( u_pad_port6_data_2 pad ) + USE SIGNAL ;
- port6_data[3] ( PIN port6_data[3] ) ( u_pad_port6_data_3 pad ) + USE SIGNAL ;
- port6_strobe ( PIN port6_strobe ) ( u_pad_port6_strobe pad ) + USE SIGNAL ;
- port7_data[0] ( PIN port7_data[0] ) ( u_pad_port7_data_0 pad ) + USE SIGNAL ;
- port7_data[1] ( PIN port7_data[1] ) ( u_pad_port7_data_1 pad ) + USE SIGNAL ;
- port7_data[2] ( PIN port7_data[2] ) ( u_pad_port7_data_2 pad ) + USE SIGNAL ;
- port7_data[3] ( PIN port7_data[3] ) ( u_pad_port7_data_3 pad ) + USE SIGNAL ;
- port7_strobe ( PIN port7_strobe ) ( u_pad_port7_strobe pad ) + USE SIGNAL ;
- out_ready ( PIN out_ready ) ( u_pad_out_ready pad ) + USE SIGNAL ;
- spi_miso ( PIN spi_miso ) ( u_pad_spi_miso pad ) + USE SIGNAL ;
- out_data[0] ( PIN out_data[0] ) ( u_pad_out_data_0 pad ) + USE SIGNAL ;
- out_data[1] ( PIN out_data[1] ) ( u_pad_out_data_1 pad ) + USE SIGNAL ;
- out_data[2] ( PIN out_data[2] ) ( u_pad_out_data_2 pad ) + USE SIGNAL ;
- out_data[3] ( PIN out_data[3] ) ( u_pad_out_data_3 pad ) + USE SIGNAL ;
- out_data[4] ( PIN out_data[4] ) ( u_pad_out_data_4 pad ) + USE SIGNAL ;
- out_data[5] ( PIN out_data[5] ) ( u_pad_out_data_5 pad ) + USE SIGNAL ;
- out_data[6] ( PIN out_data[6] ) ( u_pad_out_data_6 pad ) + USE SIGNAL ;
- out_data[7] ( PIN out_data[7] ) ( u_pad_out_data_7 pad ) + USE SIGNAL ;
- out_clk ( PIN out_clk ) ( u_pad_out_clk pad ) + USE SIGNAL ;
- out_valid ( PIN out_valid ) ( u_pad_out_valid pad ) + USE SIGNAL ;
- out_data[8] ( PIN out_data[8] ) ( u_pad_out_data_8 pad ) + USE SIGNAL ;
- out_data[9] ( PIN out_data[9] ) ( u_pad_out_data_9 pad ) + USE SIGNAL ;
- out_data[10] ( PIN out_data[10] ) ( u_pad_out_data_10 pad ) + USE SIGNAL ;
- out_data[11] ( PIN out_data[11] ) ( u_pad_out_data_11 pad ) + USE SIGNAL ;
- out_data[12] ( PIN out_data[12] ) ( u_pad_out_data_12 pad ) + USE SIGNAL ;
- out_data[13] ( PIN out_data[13] ) ( u_pad_out_data_13 pad ) + USE SIGNAL ;
- out_data[14] ( PIN out_data[14] ) ( u_pad_out_data_14 pad ) + USE SIGNAL ;
- out_data[15] ( PIN out_data[15] ) ( u_pad_out_data_15 pad ) + USE SIGNAL ;
- clk_link ( PIN clk_link ) ( u_pad_clk_link pad ) + USE SIGNAL ;
- spi_sclk ( PIN spi_sclk ) ( u_pad_spi_sclk pad ) + USE SIGNAL ;
- spi_cs_n ( PIN spi_cs_n ) ( u_pad_spi_cs_n pad ) + USE SIGNAL ;
- spi_mosi ( PIN spi_mosi ) ( u_pad_spi_mosi pad ) + USE SIGNAL ;
- rst_core_n ( PIN rst_core_n ) ( u_pad_rst_core_n pad ) + USE SIGNAL ;
- rst_link_n ( PIN rst_link_n ) ( u_pad_rst_link_n pad ) + USE SIGNAL ;
- test_mode ( PIN test_mode ) ( u_pad_test_mode pad ) + USE SIGNAL ;
- scan_en ( PIN scan_en ) ( u_pad_scan_en pad ) + USE SIGNAL ;
- bist_en ( PIN bist_en ) ( u_pad_bist_en pad ) + USE SIGNAL ;
- bist_done ( PIN bist_done ) ( u_pad_bist_done pad ) + USE SIGNAL ;
- bist_fail ( PIN bist_fail ) ( u_pad_bist_fail pad ) + USE SIGNAL ;
- scan_in_0 ( u_pad_port0_data_0 p2c ) ( u_chain0_0 SCD ) ;
- chain0_q0 ( u_chain0_0 Q ) ( u_chain0_1 SCD ) ;
- chain0_q1 ( u_chain0_1 Q ) ( u_chain0_2 SCD ) ;
- chain0_q2 ( u_chain0_2 Q ) ( u_scan_mux_0 A1 ) ;
- scan_out_0 ( u_scan_mux_0 X ) ( u_pad_out_data_0 c2p ) ;
- scan_in_1 ( u_pad_port1_data_0 p2c ) ( u_chain1_0 SCD ) ;
- chain1_q0 ( u_chain1_0 Q ) ( u_chain1_1 SCD ) ;
- chain1_q1 ( u_chain1_1 Q ) ( u_chain1_2 SCD ) ;
- chain1_q2 ( u_chain1_2 Q ) ( u_scan_mux_1 A1 ) ;
- scan_out_1 ( u_scan_mux_1 X ) ( u_pad_out_data_1 c2p ) ;
- scan_in_2 ( u_pad_port2_data_0 p2c ) ( u_chain2_0 SCD ) ;
- chain2_q0 ( u_chain2_0 Q ) ( u_chain2_1 SCD ) ;
- chain2_q1 ( u_chain2_1 Q ) ( u_chain2_2 SCD ) ;
- chain2_q2 ( u_chain2_2 Q ) ( u_scan_mux_2 A1 ) ;
- scan_out_2 ( u_scan_mux_2 X ) ( u_pad_out_data_2 c2p ) ;
- scan_in_3 ( u_pad_port3_data_0 p2c ) ( u_chain3_0 SCD ) ;
- chain3_q0 ( u_chain3_0 Q ) ( u_chain3_1 SCD ) ;
- chain3_q1 ( u_chain3_1 Q ) ( u_chain3_2 SCD ) ;
- chain3_q2 ( u_chain3_2 Q ) ( u_scan_mux_3 A1 ) ;
- scan_out_3 ( u_scan_mux_3 X ) ( u_pad_out_data_3 c2p ) ;
- scan_in_4 ( u_pad_port4_data_0 p2c ) ( u_chain4_0 SCD ) ;
- chain4_q0 ( u_chain4_0 Q ) ( u_chain4_1 SCD ) ;
- chain4_q1 ( u_chain4_1 Q ) ( u_chain4_2 SCD ) ;
- chain4_q2 ( u_chain4_2 Q ) ( u_scan_mux_4 A1 ) ;
- scan_out_4 ( u_scan_mux_4 X ) ( u_pad_out_data_4 c2p ) ;
- scan_in_5 ( u_pad_port5_data_0 p2c ) ( u_chain5_0 SCD ) ;
- chain5_q0 ( u_chain5_0 Q ) ( u_chain5_1 SCD ) ;
- chain5_q1 ( u_chain5_1 Q ) ( u_chain5_2 SCD ) ;
- chain5_q2 ( u_chain5_2 Q ) ( u_chain5_3 SCD ) ;
- chain5_q3 ( u_chain5_3 Q ) ( u_scan_mux_5 A1 ) ;
- scan_out_5 ( u_scan_mux_5 X ) ( u_pad_out_data_5 c2p ) ;
- scan_in_6 ( u_pad_port6_data_0 p2c ) ( u_chain6_0 SCD ) ;
- chain6_q0 ( u_chain6_0 Q ) ( u_chain6_1 SCD ) ;
- chain6_q1 ( u_chain6_1 Q ) ( u_chain6_2 SCD ) ;
- chain6_q2 ( u_chain6_2 Q ) ( u_scan_mux_6 A1 ) ;
- scan_out_6 ( u_scan_mux_6 X ) ( u_pad_out_data_6 c2p ) ;
- scan_in_7 ( u_pad_port7_data_0 p2c ) ( u_chain7_0 SCD ) ;
- chain7_q0 ( u_chain7_0 Q ) ( u_chain7_1 SCD ) ;
- chain7_q1 ( u_chain7_1 Q ) ( u_chain7_2 SCD ) ;
- chain7_q2 ( u_chain7_2 Q ) ( u_scan_mux_7 A1 ) ;
- scan_out_7 ( u_scan_mux_7 X ) ( u_pad_out_data_7 c2p ) ;
END NETS
END DESIGN
