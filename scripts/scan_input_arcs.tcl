# The arcs on a chain head's scan input that the timer keeps in the functional mode: the ones that
# case analysis on scan_en removes, and the hold and setup paths from each scan input.
foreach lib $::env(OWN_LIBS) {
  read_liberty $lib
}
read_db $::env(OWN_DB)
read_spef $::env(OWN_SPEF)
set ::clock_tree_built 1
read_sdc $::env(OWN_SDC)

with_output_to_variable disabled { report_disabled_edges }
set removed [lsearch -all -inline [split $disabled \n] "* CLK SI when:*"]
puts "scan input arcs removed by case analysis: [llength $removed], for example"
foreach line [lrange $removed 0 3] {
  puts "  [string trim $line]"
}

set failures 0
foreach port [get_ports $::env(OWN_PORTS)] {
  set name [get_full_name $port]
  set hold [find_timing_paths -path_delay min -from $port -group_path_count 1]
  set setup [find_timing_paths -path_delay max -from $port -group_path_count 1]
  if { [llength $hold] == 0 } {
    puts "FAIL  $name: no hold path is timed"
    incr failures
    continue
  }
  set path [lindex $hold 0]
  puts [format "%s: hold to %s, slack %.1f ps; setup paths timed: %d" $name \
    [get_full_name [get_property $path endpoint]] [get_property $path slack] [llength $setup]]
}
report_checks -from [get_ports [lindex $::env(OWN_PORTS) 0]] -path_delay min -digits 1
if { $failures > 0 } {
  exit 1
}
