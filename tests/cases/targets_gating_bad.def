VERSION 5.8 ;
DESIGN arb_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 6 ;
    - u_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_buffer BUFx4_ASAP7_75t_R + PLACED ( 1296 1080 ) N ;
    - gated_a$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1512 1080 ) N ;
    - gated_b$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1728 1080 ) N ;
    - free_a$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1944 1080 ) N ;
    - free_b$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
END COMPONENTS
NETS 3 ;
    - clk_core ( PIN clk_core ) ( u_gate.u_icg CLK ) ( u_buffer A ) ;
    - u_gate.clk_gated ( u_gate.u_icg GCLK ) ( gated_a$_DFF_P_ CLK ) ( gated_b$_DFF_P_ CLK ) ;
    - clk_buffered ( u_buffer Y ) ( free_a$_DFF_P_ CLK ) ( free_b$_DFF_P_ CLK ) ;
END NETS
END DESIGN
