set corner $::env(OWN_CORNER)
set mode $::env(OWN_MODE)
set report_file $::env(OWN_REPORT)

source [file join [file dirname [info script]] read_levels.tcl]

# The tile's functional constraints take setup off its scan inputs, which scan_en deselects
# there. Linked flat, the tile's constraints are not read, so the exception is carried to the
# scan inputs of each tile instance.
if { $mode == "func" } {
  foreach tile $tiles {
    set_false_path -setup -through [get_pins "[get_full_name $tile]/scan_in*"]
  }
}

set setup [sta::worst_slack -max]
set setup_total [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
set hold_total [sta::total_negative_slack -min]

set report [open $report_file w]
puts $report "flat timing of $::env(OWN_TOP) with [llength $tiles] tiles, mode $mode, corner $corner"
puts $report "setup worst slack [format %.1f $setup] ps, total [format %.1f $setup_total] ps"
puts $report "hold worst slack [format %.1f $hold] ps, total [format %.1f $hold_total] ps"
close $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format end >> $report_file
report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {fanout cap slew} -digits 1 >> $report_file
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format end >> $report_file
report_checks -path_delay min -group_path_count 3 -sort_by_slack -digits 1 >> $report_file
check_setup -verbose -unconstrained_endpoints >> $report_file

puts "setup [format %.1f $setup] ps ([format %.1f $setup_total] ps total), hold [format %.1f $hold] ps ([format %.1f $hold_total] ps total)"

# setup is signed off at the slow corner, hold at both
set failed 0
if { $corner == "SS" && $setup < 0 } {
  set failed 1
}
if { $hold < 0 } {
  set failed 1
}
if { $failed } {
  puts "FLAT TIMING FAIL $mode $corner"
  exit 1
}
puts "FLAT TIMING PASS $mode $corner"
