create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty 27 [all_clocks]
set_input_delay -clock clk -max 0 [get_ports d]
set_input_delay -clock clk -min 100 [get_ports d]
set_output_delay -clock clk 0 [get_ports q]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
