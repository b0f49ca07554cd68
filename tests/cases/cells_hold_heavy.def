VERSION 5.8 ;
DESIGN tunja_sc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 6 ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - u_a INVx1_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - u_b DFFHQNx1_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
    - u_c NAND2xp5_ASAP7_75t_L + PLACED ( 5000 1080 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 6000 1080 ) N ;
END COMPONENTS
END DESIGN
