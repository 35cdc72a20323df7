VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN arb_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 80000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 2202 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 78000 N DO 2202 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_body.u_bank0.u_macro fakeram_256x128 + FIXED ( 1080 1080 ) N ;
    - u_body.u_bank1.u_macro fakeram_256x128 + FIXED ( 100000 1080 ) N + HALO 1080 1080 1080 1080 ;
    - u_seq.held_q[0] SDFHx1_ASAP7_75t_R + PLACED ( 50000 40000 ) N ;
    - u_seq.held_q[1] SDFHx1_ASAP7_75t_R + PLACED ( 52000 40000 ) N ;
    - u_seq.select INVx2_ASAP7_75t_SL + PLACED ( 54000 40000 ) N ;
END COMPONENTS
PINS 4 ;
    - line_valid[0] + NET line_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 100 )
        + PLACED ( 20000 0 ) N ;
    - egr_valid + NET egr_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 100 )
        + PLACED ( 60000 80000 ) S ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 100 )
        + PLACED ( 61000 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -500 0 ) ( 500 1000 )
        + FIXED ( 1000 1000 ) N ;
END PINS
NETS 3 ;
    - scan_in[0] ( u_seq.held_q[0] SI ) + USE SIGNAL ;
    - net1 ( u_seq.held_q[0] QN ) ( u_seq.held_q[1] D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
