foreach lib $::env(OWN_LIBS) {
  read_liberty $lib
}
foreach lef $::env(OWN_LEFS) {
  read_lef $lef
}
read_def $::env(OWN_DEF)
read_sdc $::env(OWN_SDC)
source $::env(OWN_RC)
if { $::env(OWN_SPEF) != "" } {
  read_spef $::env(OWN_SPEF)
} else {
  estimate_parasitics -placement
}

# activity of the virus window
read_saif -scope $::env(OWN_SCOPE) $::env(OWN_DUMP)
with_output_to_variable annotation { report_activity_annotation }
if { ![regexp {saif\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> missing] } {
  puts "FAIL  no activity annotation read from $::env(OWN_DUMP)"
  exit 1
}
if { $missing > 0.05 * ($annotated + $missing) } {
  puts "FAIL  $::env(OWN_DUMP) gives activity to $annotated pins and none to $missing"
  exit 1
}
set power [sta::design_power [sta::cmd_scene]]
puts "power [format %.3f [expr { 1000 * [lindex $power 3] }]] mW, $annotated pins annotated"

# The level is fed at its own supply pins, which lie on its top grid layer.
analyze_power_grid -net VDD -voltage_file $::env(OWN_VOLTAGES)
analyze_power_grid -net VSS -voltage_file $::env(OWN_GROUND)
