VERSION 5.8 ;
DESIGN tunja_sc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 6 ;
    - u_a BUFx2_ASAP7_75t_SL + PLACED ( 1000 1080 ) N ;
    - u_b NAND2xp5_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
    - u_c INVx1_ASAP7_75t_SL + PLACED ( 3000 1080 ) N ;
    - u_d INVx1_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
    - u_e DFFHQNx1_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 100 1080 ) N ;
END COMPONENTS
END DESIGN
