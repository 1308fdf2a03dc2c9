foreach lib $::env(OWN_LIBS) {
  read_liberty $lib
}
foreach lef $::env(OWN_LEFS) {
  read_lef $lef
}
read_def $::env(OWN_DEF)
read_sdc $::env(OWN_SDC)

# extracted parasitics of a routed level, else estimated from its placement
source $::env(OWN_RC)
if { $::env(OWN_SPEF) != "" } {
  read_spef $::env(OWN_SPEF)
} else {
  estimate_parasitics -placement
}

# The design's power without its hardened blocks, which their own level counts.
set results [open $::env(OWN_RESULTS) w]
foreach dump $::env(OWN_DUMPS) {
  read_vcd -scope $::env(OWN_SCOPE) $dump

  # A dump of another netlist leaves most pins without activity.
  with_output_to_variable annotation { report_activity_annotation }
  if { ![regexp {vcd\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> missing] } {
    puts "FAIL  no activity annotation read from $dump"
    exit 1
  }
  if { $missing > 0.05 * ($annotated + $missing) } {
    puts "FAIL  $dump gives activity to $annotated pins and none to $missing"
    exit 1
  }
  set power [sta::design_power [sta::cmd_scene]]
  set total [expr { [lindex $power 3] - [lindex $power 19] }]
  set internal [expr { [lindex $power 0] - [lindex $power 16] }]
  set switching [expr { [lindex $power 1] - [lindex $power 17] }]
  set leakage [expr { [lindex $power 2] - [lindex $power 18] }]
  set clock [lindex $power 15]
  puts $results "[file tail $dump] $total $internal $switching $leakage $clock $annotated $missing"
  flush $results
}
close $results
