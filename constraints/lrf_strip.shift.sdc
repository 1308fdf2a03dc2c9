set clk_period 10000
set ring_period 10000

# Both clocks come from one tester source in shift, so they are timed together.
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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
set flit_outputs [get_ports {flit_tx_credit* flit_tx_ready* flit_rx_valid* flit_rx_data*}]
set host_inputs [get_ports {ring_in_valid ring_in_data*}]
set host_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data*}]
set fabric_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[8]}]
set ring_scan_inputs [get_ports {scan_in[7] scan_in[9]}]
set scan_outputs [get_ports scan_out*]
set resets [get_ports {rst_n ring_rst_n}]

# drivers
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk ring_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $bond_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $flit_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $host_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports scan_in*]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {scan_en test_mode}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $resets

# loads
set_load 5 $bond_outputs
set_load 10 $flit_outputs
set_load 10 $host_outputs
set_load 10 $scan_outputs

source /opt/signoff/sdc.tcl
# Flat timing with the tiles sets port_reference to its own choice among the strip's registers, because the mean
# over every tile register is not the strip's, and a fraction of a picosecond moves that choice across the tree.
if {[info exists ::port_reference]} {
    set fabric [$::port_reference clk]
    set ring [$::port_reference ring_clk]
} else {
    set fabric [at_mean_arrival clk]
    set ring [at_mean_arrival ring_clk]
}

# bonds
set_input_delay {*}$fabric -max 311 $bond_inputs
set_input_delay {*}$fabric -min 0 $bond_inputs
set_output_delay {*}$fabric -max 311 $bond_outputs
set_output_delay {*}$fabric -min 0 $bond_outputs

# mesh flits
set_input_delay {*}$fabric -max 445 $flit_inputs
set_input_delay {*}$fabric -min 0 $flit_inputs
set_output_delay {*}$fabric -max 445 $flit_outputs
set_output_delay {*}$fabric -min 0 $flit_outputs

# host ring port
set_input_delay {*}$ring -max 2000 $host_inputs
set_input_delay {*}$ring -min 0 $host_inputs
set_output_delay {*}$ring -max 2000 $host_outputs
set_output_delay {*}$ring -min 0 $host_outputs

# scan chains
set_input_delay {*}$fabric -max [expr {$clk_period / 2 + 270}] $fabric_scan_inputs
set_input_delay {*}$fabric -min 0 $fabric_scan_inputs
set_input_delay {*}$ring -max [expr {$ring_period / 2 + 270}] $ring_scan_inputs
set_input_delay {*}$ring -min 0 $ring_scan_inputs
set_output_delay {*}$fabric -max [expr {$clk_period / 2 - 240}] $scan_outputs
set_output_delay {*}$fabric -min 0 $scan_outputs

# resets from the tester
set_input_delay {*}$fabric -max 2000 [get_ports rst_n]
set_input_delay {*}$fabric -min 0 [get_ports rst_n]
set_input_delay {*}$ring -max 2000 [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0 [get_ports ring_rst_n]
