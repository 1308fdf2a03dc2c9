foreach lib $::env(OWN_LIBS) {
  read_liberty $lib
}
foreach lef $::env(OWN_LEFS) {
  read_lef $lef
}
read_def $::env(OWN_DEF)

# Routed levels are extracted from their wires, placed ones estimated from their placement.
source $::env(OWN_RC)
if { [llength [get_nets -quiet *]] == 0 } {
  puts "FAIL  no nets in $::env(OWN_DEF)"
  exit 1
}
if { $::env(OWN_ROUTED) } {
  extract_parasitics -ext_model_file $::env(OWN_RCX_RULES)
  write_spef $::env(OWN_SPEF)
} else {
  read_sdc $::env(OWN_SDC)
  estimate_parasitics -placement -spef_file $::env(OWN_SPEF)
}
puts "parasitics of [llength [get_nets *]] nets in $::env(OWN_SPEF)"
