VERSION 5.8 ;
DESIGN arb_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 5 ;
    - u_first INVx2_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - u_second NAND2x1_ASAP7_75t_SL + PLACED ( 1296 1080 ) N ;
    - u_third BUFx2_ASAP7_75t_R + PLACED ( 1512 1080 ) N ;
    - u_fourth INVx2_ASAP7_75t_L + PLACED ( 1728 1080 ) N ;
    - u_tap TAPCELL_ASAP7_75t_R + FIXED ( 1944 1080 ) N ;
END COMPONENTS
END DESIGN
