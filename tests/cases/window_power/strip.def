VERSION 5.8 ;
DESIGN lrf_strip ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 3 ;
    - u_tile_0 lrf_tile + PLACED ( 0 0 ) N ;
    - u_buf BUFx2_ASAP7_75t_L + PLACED ( 0 5000 ) N ;
    - fill_0 FILLERxp5_ASAP7_75t_L + PLACED ( 0 5270 ) N ;
END COMPONENTS
END DESIGN
