VERSION 5.8 ;
DESIGN mvu_stripe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 1 ;
    - u_bank0 RM_IHPSG13_1P_1024x64_c2_bm_bist + PLACED ( 10000 10000 ) N ;
END COMPONENTS
END DESIGN
