VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kahala_sched ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 10 ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - filler_0 FILLERxp5_ASAP7_75t_R + PLACED ( 432 0 ) N ;
    - u_core.state_q SDFHx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - u_core.count_q SDFHx1_ASAP7_75t_R + PLACED ( 3240 0 ) N ;
    - u_core.next_state NAND2xp5_ASAP7_75t_SL + PLACED ( 5400 0 ) N ;
    - u_core.next_count AO21x1_ASAP7_75t_SL
      + PLACED ( 6480 0 ) N ;
    - u_core.select INVx1_ASAP7_75t_SL + PLACED ( 7560 0 ) N ;
    - u_core.enable AND2x2_ASAP7_75t_SL + PLACED ( 8640 0 ) N ;
    - u_core.output BUFx2_ASAP7_75t_L + PLACED ( 9720 0 ) N ;
    - u_core.hold BUFx2_ASAP7_75t_R + PLACED ( 10800 0 ) N ;
END COMPONENTS
END DESIGN
