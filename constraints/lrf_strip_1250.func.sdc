set clk_period 800
set ring_period 5000

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Functional mode: scan shift and the test bypasses of resets and receive bonds are off.
set_case_analysis 0 [get_ports {scan_en test_mode}]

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
# The tester launches scan data on the falling edge of the fabric clock, which the integration
# notes state, so a fabric chain's input changes no earlier than T/2.
set_input_delay {*}$fabric -min [expr {$clk_period / 2}] $fabric_scan_inputs
set_input_delay {*}$ring -max [expr {$ring_period / 2 + 270}] $ring_scan_inputs
set_input_delay {*}$ring -min 0 $ring_scan_inputs
set_output_delay {*}$fabric -max [expr {$clk_period / 2 - 240}] $scan_outputs
set_output_delay {*}$fabric -min 0 $scan_outputs

# resets
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]

# With scan_en held at 0 the scan inputs reach only the scan data pins of the chain heads, which the scan
# multiplexers deselect, so they have no setup path in this mode. The placed netlist with scan_en at 0 is proved
# equal to the RTL, which reads no scan input. Hold stays timed, and the shift mode times setup at 10 ns.
set_false_path -setup -from [get_ports scan_in*]

# Both resets assert asynchronously into the strip's synchronizers. The bound of 2 ns is well inside the 30 ns minimum reset.
set_max_delay 2000 -ignore_clock_latency -from $resets
# The tiles' reset pins lead to their own synchronizers and take the same bound.
set_max_delay 2000 -ignore_clock_latency -to [get_pins {u_tile_*/rst_n u_tile_*/ring_rst_n}]
# A reset has no hold relation to either clock, because its release is synchronized.
set_false_path -hold -from $resets

# Chain 7 changes from the clk lockup latch at one tile's scan output to the ring_clk head flip-flops of the next tile.
# Each such path is bounded to one fabric cycle from the latch.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The two clocks are asynchronous, so these paths have no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Chain 9 changes from its ring_clk head flip-flops to clk through a lockup latch, which exists once the chain is stitched.
if {[llength [get_cells -quiet scan_lockup_*_clock]]} {
    # The change of clock in chain 9, bounded to one fabric cycle from the lockup latch.
    set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
    # The two clocks are asynchronous, so this path has no hold relation.
    set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
}
