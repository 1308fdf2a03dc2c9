set corners $::env(HANDOFF_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(HANDOFF_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}

# the routed level, from its database, or for another timer as DEF or as the hand-off netlist
if { [info exists ::env(HANDOFF_DB)] } {
  read_db $::env(HANDOFF_DB)
} elseif { [info exists ::env(HANDOFF_NETLIST)] } {
  read_verilog $::env(HANDOFF_NETLIST)
  link_design $::env(HANDOFF_TOP)
} else {
  foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
  }
  read_def $::env(HANDOFF_DEF)
}

# The parasitics come before the constraints, because the port delays count from the register
# nearest the mean clock arrival, which is measured when the constraints are read. With every
# corner loaded, that register is the one nearest the mean at all of them.
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
}
set ::clock_tree_built 1
puts "constraints from $::env(HANDOFF_SDC_IN)"
read_sdc $::env(HANDOFF_SDC_IN)
puts "constraints read"

write_sdc -no_timestamp $::env(HANDOFF_SDC_OUT)

report_wns
report_worst_slack -min

# clocks and every endpoint's worst slack, by which two readings of a mode are compared
if { [info exists ::env(HANDOFF_DIGEST)] } {
  set digest [open $::env(HANDOFF_DIGEST) w]
  with_output_to_variable text { report_clock_properties }
  puts $digest $text
  with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -generated_clocks -loops }
  puts $digest $text
  foreach side {max min} {
    with_output_to_variable text {
      report_checks -path_delay $side -format end -group_path_count 1000000 -endpoint_path_count 1 -digits 3
    }
    puts $digest $text
  }
  close $digest
}
