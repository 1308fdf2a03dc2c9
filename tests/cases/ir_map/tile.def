VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lrf_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 7560 2700 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 18 ;
    - cell_0 SDFHx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - cell_1 SDFHx1_ASAP7_75t_SL + PLACED ( 1134 1080 ) N ;
    - cell_2 BUFx2_ASAP7_75t_L + PLACED ( 1188 1080 ) N ;
    - cell_3 BUFx2_ASAP7_75t_L + PLACED ( 1242 1080 ) N ;
    - cell_4 BUFx2_ASAP7_75t_L + PLACED ( 1296 1080 ) N ;
    - cell_5 BUFx2_ASAP7_75t_L + PLACED ( 1350 1080 ) N ;
    - cell_6 INVx1_ASAP7_75t_L + PLACED ( 1404 1080 ) N ;
    - cell_7 INVx1_ASAP7_75t_L + PLACED ( 1458 1080 ) N ;
    - cell_8 INVx1_ASAP7_75t_L + PLACED ( 1512 1080 ) N ;
    - cell_9 INVx1_ASAP7_75t_L + PLACED ( 1566 1080 ) N ;
    - cell_10 INVx1_ASAP7_75t_L + PLACED ( 1620 1080 ) N ;
    - cell_11 INVx1_ASAP7_75t_L + PLACED ( 1674 1080 ) N ;
    - cell_12 NAND2x1_ASAP7_75t_L + PLACED ( 1728 1080 ) N ;
    - cell_13 NAND2x1_ASAP7_75t_L + PLACED ( 1782 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1350 ) FS ;
    - TAP_1 TAPCELL_ASAP7_75t_L + PLACED ( 6372 1350 ) FS ;
    - FILLER_0 DECAPx10_ASAP7_75t_L + PLACED ( 2160 1350 ) FS ;
    - FILLER_1 DECAPx10_ASAP7_75t_L + PLACED ( 3780 1350 ) FS ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 0 ;
END NETS
END DESIGN
