VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tunja_sc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 285174 285390 ) ;
ROW ROW_1_1 asap7sc7p5t 2160 2430 FS DO 970 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_regs.cfg_drain[9]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 4000 2430 ) FS ;
    - u_regs.cfg_drain[8]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLA
