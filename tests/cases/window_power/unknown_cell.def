VERSION 5.8 ;
DESIGN lrf_tile ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 2 ;
    - u_and_0 AND2x2_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u_inv INVx1_ASAP7_75t_L + PLACED ( 0 270 ) N ;
END COMPONENTS
END DESIGN
