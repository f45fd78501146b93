VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 40000 ) ;
ROW ROW_0 CoreSite 10080 7560 N DO 160 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 11340 FS DO 160 BY 1 STEP 480 0 ;
TRACKS X 480 DO 208 STEP 480 LAYER Metal1 ;
TRACKS Y 420 DO 95 STEP 420 LAYER Metal1 ;
TRACKS X 480 DO 208 STEP 480 LAYER Metal2 ;
TRACKS Y 420 DO 95 STEP 420 LAYER Metal2 ;
TRACKS X 480 DO 208 STEP 480 LAYER Metal3 ;
TRACKS Y 420 DO 95 STEP 420 LAYER Metal3 ;
TRACKS X 480 DO 208 STEP 480 LAYER Metal4 ;
TRACKS Y 420 DO 95 STEP 420 LAYER Metal4 ;
TRACKS X 480 DO 208 STEP 480 LAYER Metal5 ;
TRACKS Y 420 DO 95 STEP 420 LAYER Metal5 ;
COMPONENTS 10 ;
    - u_near sg13g2_dfrbpq_1 + PLACED ( 10080 7560 ) N ;
    - u_far sg13g2_dfrbpq_1 + PLACED ( 60000 7560 ) N ;
    - u_delay_0 sg13g2_dlygate4sd3_1 + PLACED ( 10080 11340 ) FS ;
    - u_delay_1 sg13g2_dlygate4sd3_1 + PLACED ( 17280 11340 ) FS ;
    - u_delay_2 sg13g2_dlygate4sd3_1 + PLACED ( 24480 11340 ) FS ;
    - u_delay_3 sg13g2_dlygate4sd3_1 + PLACED ( 31680 11340 ) FS ;
    - u_delay_4 sg13g2_dlygate4sd3_1 + PLACED ( 38880 11340 ) FS ;
    - u_delay_5 sg13g2_dlygate4sd3_1 + PLACED ( 46080 11340 ) FS ;
    - u_delay_6 sg13g2_dlygate4sd3_1 + PLACED ( 53280 11340 ) FS ;
    - u_delay_7 sg13g2_dlygate4sd3_1 + PLACED ( 60480 11340 ) FS ;
END COMPONENTS
PINS 1 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -100 0 ) ( 100 200 )
      + PLACED ( 5040 0 ) N ;
END PINS
NETS 9 ;
    - clk_core ( PIN clk_core ) ( u_near CLK ) ( u_delay_0 A ) + USE SIGNAL ;
    - delayed_0 ( u_delay_0 X ) ( u_delay_1 A ) + USE SIGNAL ;
    - delayed_1 ( u_delay_1 X ) ( u_delay_2 A ) + USE SIGNAL ;
    - delayed_2 ( u_delay_2 X ) ( u_delay_3 A ) + USE SIGNAL ;
    - delayed_3 ( u_delay_3 X ) ( u_delay_4 A ) + USE SIGNAL ;
    - delayed_4 ( u_delay_4 X ) ( u_delay_5 A ) + USE SIGNAL ;
    - delayed_5 ( u_delay_5 X ) ( u_delay_6 A ) + USE SIGNAL ;
    - delayed_6 ( u_delay_6 X ) ( u_delay_7 A ) + USE SIGNAL ;
    - delayed_7 ( u_delay_7 X ) ( u_far CLK ) + USE SIGNAL ;
END NETS
END DESIGN
