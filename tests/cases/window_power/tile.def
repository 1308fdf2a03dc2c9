VERSION 5.8 ;
DESIGN lrf_tile ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 5 ;
    - u_and_0 AND2x2_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u_and_1 AND2x2_ASAP7_75t_L + PLACED ( 0 270 ) N ;
    - u_buf BUFx2_ASAP7_75t_L + PLACED ( 0 540 ) N ;
    - u_flop SDFHx1_ASAP7_75t_L + PLACED ( 0 810 ) N ;
    - decap_0 DECAPx1_ASAP7_75t_L + PLACED ( 0 1080 ) N ;
END COMPONENTS
END DESIGN
