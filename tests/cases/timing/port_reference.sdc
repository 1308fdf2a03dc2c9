create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set fabric [$::port_reference clk]
set_input_delay {*}$fabric -max 150 [get_ports d]
set_input_delay {*}$fabric -min 100 [get_ports d]
set_output_delay {*}$fabric -max 100 [get_ports q]
set_output_delay {*}$fabric -min 0 [get_ports q]
