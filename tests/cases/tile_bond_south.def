# made by tests/cases/make_tile_case.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lrf_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 8640 2160 ) ;
ROW ROW_0 asap7sc7p5t 540 270 N DO 140 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 540 FS DO 140 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 810 N DO 140 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1080 FS DO 140 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 540 1350 N DO 140 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 540 1620 FS DO 140 BY 1 STEP 54 0 ;
COMPONENTS 44 ;
    - scan_in_buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 540 270 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 810 270 ) N ;
    - scan_lockup_0_out DLLx1_ASAP7_75t_L + PLACED ( 2700 270 ) N ;
    - scan_out_buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 3510 270 ) N ;
    - scan_in_buffer_1 BUFx2_ASAP7_75t_L + PLACED ( 540 540 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 810 540 ) N ;
    - scan_lockup_1_out DLLx1_ASAP7_75t_L + PLACED ( 2700 540 ) N ;
    - scan_out_buffer_1 BUFx2_ASAP7_75t_L + PLACED ( 3510 540 ) N ;
    - scan_in_buffer_2 BUFx2_ASAP7_75t_L + PLACED ( 540 810 ) N ;
    - flop_2 SDFHx1_ASAP7_75t_L + PLACED ( 810 810 ) N ;
    - scan_lockup_2_out DLLx1_ASAP7_75t_L + PLACED ( 2700 810 ) N ;
    - scan_out_buffer_2 BUFx2_ASAP7_75t_L + PLACED ( 3510 810 ) N ;
    - scan_in_buffer_3 BUFx2_ASAP7_75t_L + PLACED ( 540 1080 ) N ;
    - flop_3 SDFHx1_ASAP7_75t_L + PLACED ( 810 1080 ) N ;
    - scan_lockup_3_out DLLx1_ASAP7_75t_L + PLACED ( 2700 1080 ) N ;
    - scan_out_buffer_3 BUFx2_ASAP7_75t_L + PLACED ( 3510 1080 ) N ;
    - scan_in_buffer_4 BUFx2_ASAP7_75t_L + PLACED ( 540 1350 ) N ;
    - flop_4 SDFHx1_ASAP7_75t_L + PLACED ( 810 1350 ) N ;
    - scan_lockup_4_out DLLx1_ASAP7_75t_L + PLACED ( 2700 1350 ) N ;
    - scan_out_buffer_4 BUFx2_ASAP7_75t_L + PLACED ( 3510 1350 ) N ;
    - scan_in_buffer_5 BUFx2_ASAP7_75t_L + PLACED ( 540 1620 ) N ;
    - flop_5 SDFHx1_ASAP7_75t_L + PLACED ( 810 1620 ) N ;
    - scan_lockup_5_out DLLx1_ASAP7_75t_L + PLACED ( 2700 1620 ) N ;
    - scan_out_buffer_5 BUFx2_ASAP7_75t_L + PLACED ( 3510 1620 ) N ;
    - scan_in_buffer_6 BUFx2_ASAP7_75t_L + PLACED ( 2160 270 ) N ;
    - flop_6 SDFHx1_ASAP7_75t_L + PLACED ( 2430 270 ) N ;
    - scan_lockup_6_out DLLx1_ASAP7_75t_L + PLACED ( 4320 270 ) N ;
    - scan_out_buffer_6 BUFx2_ASAP7_75t_L + PLACED ( 5130 270 ) N ;
    - scan_in_buffer_7 BUFx2_ASAP7_75t_L + PLACED ( 2160 540 ) N ;
    - flop_7 SDFHx1_ASAP7_75t_L + PLACED ( 2430 540 ) N ;
    - scan_lockup_7_out DLLx1_ASAP7_75t_L + PLACED ( 4320 540 ) N ;
    - scan_out_buffer_7 BUFx2_ASAP7_75t_L + PLACED ( 5130 540 ) N ;
    - logic_0 INVx1_ASAP7_75t_L + PLACED ( 5940 270 ) N ;
    - logic_1 INVx1_ASAP7_75t_L + PLACED ( 6102 270 ) N ;
    - logic_2 INVx1_ASAP7_75t_L + PLACED ( 6264 270 ) N ;
    - logic_3 INVx1_ASAP7_75t_L + PLACED ( 6426 270 ) N ;
    - logic_4 INVx1_ASAP7_75t_L + PLACED ( 6588 270 ) N ;
    - logic_5 INVx1_ASAP7_75t_L + PLACED ( 6750 270 ) N ;
    - logic_6 INVx1_ASAP7_75t_L + PLACED ( 5940 540 ) N ;
    - logic_7 INVx1_ASAP7_75t_L + PLACED ( 6102 540 ) N ;
    - logic_8 INVx1_ASAP7_75t_L + PLACED ( 6264 540 ) N ;
    - logic_9 INVx1_ASAP7_75t_L + PLACED ( 6426 540 ) N ;
    - logic_10 INVx1_ASAP7_75t_L + PLACED ( 6588 540 ) N ;
    - logic_11 INVx1_ASAP7_75t_L + PLACED ( 6750 540 ) N ;
END COMPONENTS
PINS 27 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -150 -12 ) ( 150 12 )
        + FIXED ( 0 200 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -150 -12 ) ( 150 12 )
        + FIXED ( 8640 200 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -150 -12 ) ( 150 12 )
        + FIXED ( 0 420 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -150 -12 ) ( 150 12 )
        + FIXED ( 8640 420 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -150 -12 ) ( 150 12 )
        + FIXED ( 0 640 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -150 -12 ) ( 150 12 )
        + FIXED ( 8640 640 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -150 -12 ) ( 150 12 )
        + FIXED ( 0 860 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -150 -12 ) ( 150 12 )
        + FIXED ( 8640 860 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -150 -12 ) ( 150 12 )
        + FIXED ( 0 1080 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -150 -12 ) ( 150 12 )
        + FIXED ( 8640 1080 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -150 -12 ) ( 150 12 )
        + FIXED ( 0 1300 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -150 -12 ) ( 150 12 )
        + FIXED ( 8640 1300 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -150 -12 ) ( 150 12 )
        + FIXED ( 0 1520 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -150 -12 ) ( 150 12 )
        + FIXED ( 8640 1520 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -150 -12 ) ( 150 12 )
        + FIXED ( 0 1740 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -150 -12 ) ( 150 12 )
        + FIXED ( 8640 1740 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -150 -12 ) ( 150 12 )
        + FIXED ( 0 1960 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -150 -12 ) ( 150 12 )
        + FIXED ( 0 2060 ) N ;
    - ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -150 -12 ) ( 150 12 )
        + FIXED ( 0 100 ) N ;
    - ring_out_valid + NET ring_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -150 -12 ) ( 150 12 )
        + FIXED ( 8640 100 ) N ;
    - bond_rx_data[0] + NET bond_rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 2004 2160 ) N ;
    - bond_tx_data[0] + NET bond_tx_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 2100 0 ) N ;
    - flit_tx_valid[0] + NET flit_tx_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 4020 0 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 4116 0 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 4212 0 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 4308 0 ) N ;
    - ring_rst_n + NET ring_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 4404 0 ) N ;
END PINS
NETS 42 ;
    - scan_in[0] ( PIN scan_in[0] ) ( scan_in_buffer_0 A ) + USE SIGNAL ;
    - scan_in_buffered_0 ( scan_in_buffer_0 Y ) ( flop_0 SI ) + USE SIGNAL ;
    - flop_0_qn ( flop_0 QN ) ( scan_lockup_0_out D ) ( PIN bond_tx_data[0] ) + USE SIGNAL ;
    - scan_lockup_0_out_q ( scan_lockup_0_out Q ) ( scan_out_buffer_0 A ) + USE SIGNAL ;
    - scan_out[0] ( scan_out_buffer_0 Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( scan_in_buffer_1 A ) + USE SIGNAL ;
    - scan_in_buffered_1 ( scan_in_buffer_1 Y ) ( flop_1 SI ) + USE SIGNAL ;
    - flop_1_qn ( flop_1 QN ) ( scan_lockup_1_out D ) + USE SIGNAL ;
    - scan_lockup_1_out_q ( scan_lockup_1_out Q ) ( scan_out_buffer_1 A ) + USE SIGNAL ;
    - scan_out[1] ( scan_out_buffer_1 Y ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( scan_in_buffer_2 A ) + USE SIGNAL ;
    - scan_in_buffered_2 ( scan_in_buffer_2 Y ) ( flop_2 SI ) + USE SIGNAL ;
    - flop_2_qn ( flop_2 QN ) ( scan_lockup_2_out D ) + USE SIGNAL ;
    - scan_lockup_2_out_q ( scan_lockup_2_out Q ) ( scan_out_buffer_2 A ) + USE SIGNAL ;
    - scan_out[2] ( scan_out_buffer_2 Y ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( scan_in_buffer_3 A ) + USE SIGNAL ;
    - scan_in_buffered_3 ( scan_in_buffer_3 Y ) ( flop_3 SI ) + USE SIGNAL ;
    - flop_3_qn ( flop_3 QN ) ( scan_lockup_3_out D ) + USE SIGNAL ;
    - scan_lockup_3_out_q ( scan_lockup_3_out Q ) ( scan_out_buffer_3 A ) + USE SIGNAL ;
    - scan_out[3] ( scan_out_buffer_3 Y ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( scan_in_buffer_4 A ) + USE SIGNAL ;
    - scan_in_buffered_4 ( scan_in_buffer_4 Y ) ( flop_4 SI ) + USE SIGNAL ;
    - flop_4_qn ( flop_4 QN ) ( scan_lockup_4_out D ) + USE SIGNAL ;
    - scan_lockup_4_out_q ( scan_lockup_4_out Q ) ( scan_out_buffer_4 A ) + USE SIGNAL ;
    - scan_out[4] ( scan_out_buffer_4 Y ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( scan_in_buffer_5 A ) + USE SIGNAL ;
    - scan_in_buffered_5 ( scan_in_buffer_5 Y ) ( flop_5 SI ) + USE SIGNAL ;
    - flop_5_qn ( flop_5 QN ) ( scan_lockup_5_out D ) + USE SIGNAL ;
    - scan_lockup_5_out_q ( scan_lockup_5_out Q ) ( scan_out_buffer_5 A ) + USE SIGNAL ;
    - scan_out[5] ( scan_out_buffer_5 Y ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( scan_in_buffer_6 A ) + USE SIGNAL ;
    - scan_in_buffered_6 ( scan_in_buffer_6 Y ) ( flop_6 SI ) + USE SIGNAL ;
    - flop_6_qn ( flop_6 QN ) ( scan_lockup_6_out D ) + USE SIGNAL ;
    - scan_lockup_6_out_q ( scan_lockup_6_out Q ) ( scan_out_buffer_6 A ) + USE SIGNAL ;
    - scan_out[6] ( scan_out_buffer_6 Y ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( scan_in_buffer_7 A ) + USE SIGNAL ;
    - scan_in_buffered_7 ( scan_in_buffer_7 Y ) ( flop_7 SI ) + USE SIGNAL ;
    - flop_7_qn ( flop_7 QN ) ( scan_lockup_7_out D ) + USE SIGNAL ;
    - scan_lockup_7_out_q ( scan_lockup_7_out Q ) ( scan_out_buffer_7 A ) + USE SIGNAL ;
    - scan_out[7] ( scan_out_buffer_7 Y ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - clk ( PIN clk ) ( flop_0 CLK ) ( flop_1 CLK ) ( flop_2 CLK ) ( flop_3 CLK ) ( flop_4 CLK ) ( flop_5 CLK ) ( flop_6 CLK ) ( flop_7 CLK ) ( scan_lockup_0_out CLK ) ( scan_lockup_1_out CLK ) ( scan_lockup_2_out CLK ) ( scan_lockup_3_out CLK ) ( scan_lockup_4_out CLK ) ( scan_lockup_5_out CLK ) ( scan_lockup_6_out CLK ) ( scan_lockup_7_out CLK ) + USE SIGNAL ;
    - bond_rx_data[0] ( PIN bond_rx_data[0] ) ( flop_0 D ) + USE SIGNAL ;
END NETS
END DESIGN
