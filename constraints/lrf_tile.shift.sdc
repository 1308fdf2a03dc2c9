set clk_period 10000
set ring_period 10000

# Both clocks come from one tester source in shift, so they are timed together.
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# In the strip the two clocks reach a tile's pins through two trees of their own, about 250 ps
# deep at the fast corner, that share no cell, so their 5% derates part them. Flat timing of
# the strip with its eight routed tiles, on the layouts of commit 5c3d1eb at the fast corner,
# put the late clk arrival at a tile's pin up to 25.7 ps after the early ring_clk arrival (tile
# 6), and missed hold by 2.7 ps on paths from ring_clk into clk that the tile alone met. Those
# paths take 30 ps more. The other way, clk launches about 70 ps after ring_clk inside the tile.
set_clock_uncertainty -hold 38 -from [get_clocks ring_clk] -to [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Shift mode: every scan flip-flop takes its scan input, and the resets bypass their synchronizers.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# port groups
set bond_inputs [get_ports {bond_rx_data* bond_rx_ctrl*}]
set bond_outputs [get_ports {bond_tx_data* bond_tx_ctrl*}]
set flit_inputs [get_ports {flit_tx_valid* flit_tx_data*}]
set flit_outputs [get_ports {flit_tx_credit* flit_tx_ready flit_rx_valid* flit_rx_data*}]
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set fabric_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set ring_scan_inputs [get_ports {scan_in[7]}]
set scan_outputs [get_ports scan_out*]
set resets [get_ports {rst_n ring_rst_n}]

# drivers
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk ring_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $bond_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $flit_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $ring_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports scan_in*]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {scan_en test_mode}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $resets

# loads
set_load 2 $bond_outputs
set_load 8 $flit_outputs
set_load 4 $ring_outputs
set_load 4 $scan_outputs

source /opt/signoff/sdc.tcl
set fabric [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# bonds
set_input_delay {*}$fabric -max 371 $bond_inputs
set_input_delay {*}$fabric -min -5 $bond_inputs
set_output_delay {*}$fabric -max 371 $bond_outputs
set_output_delay {*}$fabric -min -10 $bond_outputs

# mesh flits through the spine
set_input_delay {*}$fabric -max 170 $flit_inputs
set_input_delay {*}$fabric -min 5 $flit_inputs
set_output_delay {*}$fabric -max 100 $flit_outputs
set_output_delay {*}$fabric -min -25 $flit_outputs

# ring
set_input_delay {*}$ring -max [expr {$ring_period - 2000}] $ring_inputs
set_input_delay {*}$ring -min -40 $ring_inputs
set_output_delay {*}$ring -max [expr {$ring_period - 2000}] $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# scan chains
set_input_delay {*}$fabric -max [expr {$clk_period / 2 + 310}] $fabric_scan_inputs
set_input_delay {*}$fabric -min -40 $fabric_scan_inputs
set_input_delay {*}$ring -max [expr {$ring_period / 2 + 310}] $ring_scan_inputs
set_input_delay {*}$ring -min -40 $ring_scan_inputs
set_output_delay {*}$fabric -max [expr {$clk_period / 2 - 200}] $scan_outputs
set_output_delay {*}$fabric -min 0 $scan_outputs

# resets from the tester
set_input_delay {*}$fabric -max 2000 [get_ports rst_n]
set_input_delay {*}$fabric -min -20 [get_ports rst_n]
set_input_delay {*}$ring -max 2000 [get_ports ring_rst_n]
set_input_delay {*}$ring -min -20 [get_ports ring_rst_n]
