VERSION 5.8 ;
DESIGN arb_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 880000 312390 ) ;
COMPONENTS 8 ;
    - u_tile0 arb_tile + FIXED ( 1104 171180 ) N ;
    - u_tile1 arb_tile + FIXED ( 223104 171180 ) N ;
    - u_tile2 arb_tile + FIXED ( 445104 171180 ) N ;
    - u_tile3 arb_tile + FIXED ( 667104 171180 ) N ;
    - u_tile4 arb_tile + FIXED ( 1104 5940 ) FS ;
    - u_tile5 arb_tile + FIXED ( 223104 5940 ) FS ;
    - u_tile6 arb_tile + FIXED ( 445104 5940 ) FS ;
    - u_tile7 arb_tile + FIXED ( 667104 5940 ) FS ;
END COMPONENTS
END DESIGN
