VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cagayan ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2480000 2480000 ) ;
COMPONENTS 88 ;
- u_pad_port3_data_0 sg13g2_IOPadIn + FIXED ( 140000 321818 ) E ;
- u_pad_port3_data_1 sg13g2_IOPadIn + FIXED ( 140000 405455 ) E ;
- u_pad_port3_data_2 sg13g2_IOPadIn + FIXED ( 140000 489091 ) E ;
- u_pad_port3_data_3 sg13g2_IOPadIn + FIXED ( 140000 572727 ) E ;
- u_pad_port3_strobe sg13g2_IOPadIn + FIXED ( 140000 656364 ) E ;
- u_pad_west_vss_1 sg13g2_IOPadVss + FIXED ( 140000 740000 ) E ;
- u_pad_port2_data_0 sg13g2_IOPadIn + FIXED ( 140000 823636 ) E ;
- u_pad_port2_data_1 sg13g2_IOPadIn + FIXED ( 140000 907273 ) E ;
- u_pad_port2_data_2 sg13g2_IOPadIn + FIXED ( 140000 990909 ) E ;
- u_pad_port2_data_3 sg13g2_IOPadIn + FIXED ( 140000 1074545 ) E ;
- u_pad_port2_strobe sg13g2_IOPadIn + FIXED ( 140000 1158182 ) E ;
- u_pad_port1_data_0 sg13g2_IOPadIn + FIXED ( 140000 1241818 ) E ;
- u_pad_port1_data_1 sg13g2_IOPadIn + FIXED ( 140000 1325455 ) E ;
- u_pad_port1_data_2 sg13g2_IOPadIn + FIXED ( 140000 1409091 ) E ;
- u_pad_port1_data_3 sg13g2_IOPadIn + FIXED ( 140000 1492727 ) E ;
- u_pad_port1_strobe sg13g2_IOPadIn + FIXED ( 140000 1576364 ) E ;
- u_pad_west_vdd_1 sg13g2_IOPadVdd + FIXED ( 140000 1660000 ) E ;
- u_pad_port0_data_0 sg13g2_IOPadIn + FIXED ( 140000 1743636 ) E ;
- u_pad_port0_data_1 sg13g2_IOPadIn + FIXED ( 140000 1827273 ) E ;
- u_pad_port0_data_2 sg13g2_IOPadIn + FIXED ( 140000 1910909 ) E ;
- u_pad_port0_data_3 sg13g2_IOPadIn + FIXED ( 140000 1994545 ) E ;
- u_pad_port0_strobe sg13g2_IOPadIn + FIXED ( 140000 2078182 ) E ;
- u_pad_clk_core sg13g2_IOPadIn + FIXED ( 320000 140000 ) N ;
- u_pad_south_vss_2 sg13g2_IOPadVss + FIXED ( 400000 140000 ) N ;
- u_pad_port4_data_0 sg13g2_IOPadIn + FIXED ( 480000 140000 ) N ;
- u_pad_port4_data_1 sg13g2_IOPadIn + FIXED ( 560000 140000 ) N ;
- u_pad_port4_data_2 sg13g2_IOPadIn + FIXED ( 640000 140000 ) N ;
- u_pad_port4_data_3 sg13g2_IOPadIn + FIXED ( 720000 140000 ) N ;
- u_pad_port4_strobe sg13g2_IOPadIn + FIXED ( 800000 140000 ) N ;
- u_pad_port5_data_0 sg13g2_IOPadIn + FIXED ( 880000 140000 ) N ;
- u_pad_port5_data_1 sg13g2_IOPadIn + FIXED ( 960000 140000 ) N ;
- u_pad_port5_data_2 sg13g2_IOPadIn + FIXED ( 1040000 140000 ) N ;
- u_pad_port5_data_3 sg13g2_IOPadIn + FIXED ( 1120000 140000 ) N ;
- u_pad_port5_strobe sg13g2_IOPadIn + FIXED ( 1200000 140000 ) N ;
- u_pad_south_vdd_2 sg13g2_IOPadVdd + FIXED ( 1280000 140000 ) N ;
- u_pad_port6_data_0 sg13g2_IOPadIn + FIXED ( 1360000 140000 ) N ;
- u_pad_port6_data_1 sg13g2_IOPadIn + FIXED ( 1440000 140000 ) N ;
- u_pad_port6_data_2 sg13g2_IOPadIn + FIXED ( 1520000 140000 ) N ;
- u_pad_port6_data_3 sg13g2_IOPadIn + FIXED ( 1600000 140000 ) N ;
- u_pad_port6_strobe sg13g2_IOPadIn + FIXED ( 1680000 140000 ) N ;
- u_pad_port7_data_0 sg13g2_IOPadIn + FIXED ( 1760000 140000 ) N ;
- u_pad_port7_data_1 sg13g2_IOPadIn + FIXED ( 1840000 140000 ) N ;
- u_pad_port7_data_2 sg13g2_IOPadIn + FIXED ( 1920000 140000 ) N ;
- u_pad_port7_data_3 sg13g2_IOPadIn + FIXED ( 2000000 140000 ) N ;
- u_pad_port7_strobe sg13g2_IOPadIn + FIXED ( 2080000 140000 ) N ;
- u_pad_out_ready sg13g2_IOPadIn + FIXED ( 2160000 323810 ) W ;
- u_pad_east_vdd_3 sg13g2_IOPadVdd + FIXED ( 2160000 411429 ) W ;
- u_pad_out_data_0 sg13g2_IOPadOut30mA + FIXED ( 2160000 499048 ) W ;
- u_pad_out_data_1 sg13g2_IOPadOut30mA + FIXED ( 2160000 586667 ) W ;
- u_pad_out_data_2 sg13g2_IOPadOut30mA + FIXED ( 2160000 674286 ) W ;
- u_pad_out_data_3 sg13g2_IOPadOut30mA + FIXED ( 2160000 761905 ) W ;
- u_pad_out_data_4 sg13g2_IOPadOut30mA + FIXED ( 2160000 849524 ) W ;
- u_pad_out_data_5 sg13g2_IOPadOut30mA + FIXED ( 2160000 937143 ) W ;
- u_pad_out_data_6 sg13g2_IOPadOut30mA + FIXED ( 2160000 1024762 ) W ;
- u_pad_out_data_7 sg13g2_IOPadOut30mA + FIXED ( 2160000 1112381 ) W ;
- u_pad_out_clk sg13g2_IOPadOut30mA + FIXED ( 2160000 1200000 ) W ;
- u_pad_out_valid sg13g2_IOPadOut30mA + FIXED ( 2160000 1287619 ) W ;
- u_pad_out_data_8 sg13g2_IOPadOut30mA + FIXED ( 2160000 1375238 ) W ;
- u_pad_out_data_9 sg13g2_IOPadOut30mA + FIXED ( 2160000 1462857 ) W ;
- u_pad_out_data_10 sg13g2_IOPadOut30mA + FIXED ( 2160000 1550476 ) W ;
- u_pad_out_data_11 sg13g2_IOPadOut30mA + FIXED ( 2160000 1638095 ) W ;
- u_pad_out_data_12 sg13g2_IOPadOut30mA + FIXED ( 2160000 1725714 ) W ;
- u_pad_out_data_13 sg13g2_IOPadOut30mA + FIXED ( 2160000 1813333 ) W ;
- u_pad_out_data_14 sg13g2_IOPadOut30mA + FIXED ( 2160000 1900952 ) W ;
- u_pad_out_data_15 sg13g2_IOPadOut30mA + FIXED ( 2160000 1988571 ) W ;
- u_pad_east_vss_3 sg13g2_IOPadVss + FIXED ( 2160000 2076190 ) W ;
- u_pad_clk_link sg13g2_IOPadIn + FIXED ( 321818 2160000 ) S ;
- u_pad_spi_sclk sg13g2_IOPadIn + FIXED ( 405455 2160000 ) S ;
- u_pad_spi_cs_n sg13g2_IOPadIn + FIXED ( 489091 2160000 ) S ;
- u_pad_north_vdd_4 sg13g2_IOPadVdd + FIXED ( 572727 2160000 ) S ;
- u_pad_spi_mosi sg13g2_IOPadIn + FIXED ( 656364 2160000 ) S ;
- u_pad_spi_miso sg13g2_IOPadOut30mA + FIXED ( 740000 2160000 ) S ;
- u_pad_north_vss_4 sg13g2_IOPadVss + FIXED ( 823636 2160000 ) S ;
- u_pad_rst_core_n sg13g2_IOPadIn + FIXED ( 907273 2160000 ) S ;
- u_pad_rst_link_n sg13g2_IOPadIn + FIXED ( 990909 2160000 ) S ;
- u_pad_north_vdd_5 sg13g2_IOPadVdd + FIXED ( 1074545 2160000 ) S ;
- u_pad_test_mode sg13g2_IOPadIn + FIXED ( 1158182 2160000 ) S ;
- u_pad_north_vss_5 sg13g2_IOPadVss + FIXED ( 1241818 2160000 ) S ;
- u_pad_scan_en sg13g2_IOPadIn + FIXED ( 1325455 2160000 ) S ;
- u_pad_bist_en sg13g2_IOPadIn + FIXED ( 1409091 2160000 ) S ;
- u_pad_north_vdd_6 sg13g2_IOPadVdd + FIXED ( 1492727 2160000 ) S ;
- u_pad_bist_done sg13g2_IOPadOut30mA + FIXED ( 1576364 2160000 ) S ;
- u_pad_north_vss_6 sg13g2_IOPadVss + FIXED ( 1660000 2160000 ) S ;
- u_pad_bist_fail sg13g2_IOPadOut30mA + FIXED ( 1743636 2160000 ) S ;
- u_pad_north_iovdd_1 sg13g2_IOPadIOVdd + FIXED ( 1827273 2160000 ) S ;
- u_pad_north_iovss_1 sg13g2_IOPadIOVss + FIXED ( 1910909 2160000 ) S ;
- u_pad_north_iovdd_2 sg13g2_IOPadIOVdd + FIXED ( 1994545 2160000 ) S ;
- u_pad_north_iovss_2 sg13g2_IOPadIOVss + FIXED ( 2078182 2160000 ) S ;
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
- spi_miso + NET spi_miso + DIRECTION OUTPUT + USE SIGNAL ;
- rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL ;
- rst_link_n + NET rst_link_n + DIRECTION INPUT + USE SIGNAL ;
- test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
- bist_en + NET bist_en + DIRECTION INPUT + USE SIGNAL ;
- bist_done + NET bist_done + DIRECTION OUTPUT + USE SIGNAL ;
- bist_fail + NET bist_fail + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 72 ;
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
- spi_miso ( PIN spi_miso ) ( u_pad_spi_miso pad ) + USE SIGNAL ;
- rst_core_n ( PIN rst_core_n ) ( u_pad_rst_core_n pad ) + USE SIGNAL ;
- rst_link_n ( PIN rst_link_n ) ( u_pad_rst_link_n pad ) + USE SIGNAL ;
- test_mode ( PIN test_mode ) ( u_pad_test_mode pad ) + USE SIGNAL ;
- scan_en ( PIN scan_en ) ( u_pad_scan_en pad ) + USE SIGNAL ;
- bist_en ( PIN bist_en ) ( u_pad_bist_en pad ) + USE SIGNAL ;
- bist_done ( PIN bist_done ) ( u_pad_bist_done pad ) + USE SIGNAL ;
- bist_fail ( PIN bist_fail ) ( u_pad_bist_fail pad ) + USE SIGNAL ;
END NETS
END DESIGN
