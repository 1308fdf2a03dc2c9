VERSION 5.8 ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 5000 ) ;
COMPONENTS 1 ;
    - cell_0 INVx1_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
END COMPONENTS
END DESIGN
