VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cagayan ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 900000 200000 ) ;
COMPONENTS 2 ;
    - u_inverter sg13g2_inv_1 + PLACED ( 10080 11340 ) N ;
    - u_memory RM_IHPSG13_2P_64x32_c2 + PLACED ( 20000 40000 ) N ;
END COMPONENTS
END DESIGN
