VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN arb_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 330 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_first INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_second INVx1_ASAP7_75t_R + PLACED ( 1296 1080 ) N ;
    - u_fill FILLER_ASAP7_75t_R + PLACED ( 1512 1080 ) N ;
END COMPONENTS
END DESIGN
