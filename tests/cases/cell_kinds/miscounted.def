VERSION 5.8 ;
DESIGN small ;
COMPONENTS 3 ;
    - r1 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
