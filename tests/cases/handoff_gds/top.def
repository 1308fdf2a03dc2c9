VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 8000 ) ;
COMPONENTS 3 ;
    - u_block_0 block + FIXED ( 2000 1500 ) N ;
    - u_block_1 block + FIXED ( 16000 1500 ) N ;
    - cell_0 INVx1_ASAP7_75t_L + PLACED ( 13000 1080 ) N ;
END COMPONENTS
END DESIGN
