set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)

set_thread_count $::env(SYNTH_THREADS)

# slow corner, flop Vt first so that its library sets the units
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# cells
set_dont_use $::env(SYNTH_DONT_USE)

# registers as written, for the rtl check and a paired equivalence proof
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -rebuild parities

read_rtl -top $top -include rtl {*}$::env(SYNTH_PARAMETERS) {*}$::env(SYNTH_BLACKBOXES) {*}$::env(SYNTH_FILES)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# An always-enabled gate would be dropped, and every gate must reach the layout.
set_dont_touch [get_cells -hierarchical *u_icg]

synthesize -effort high -stages $::env(SYNTH_STAGES)

report_results
report_cell_usage > $::env(SYNTH_STAT)
report_estimate -path_count 4 > [file rootname $::env(SYNTH_STAT)]_estimate.txt
write_netlist $out
