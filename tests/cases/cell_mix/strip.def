VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lrf_strip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 17280 4320 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 280 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_tile_0 lrf_tile + FIXED ( 1080 1350 ) N ;
    - u_tile_1 lrf_tile + FIXED ( 8640 1350 ) N ;
    - spine_0 SDFHx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - spine_1 SDFHx1_ASAP7_75t_SL
      + PLACED ( 2430 1080 ) N ;
    - buffer_0 BUFx2_ASAP7_75t_SL + PLACED ( 3780 1080 ) N ;
END COMPONENTS
END DESIGN
