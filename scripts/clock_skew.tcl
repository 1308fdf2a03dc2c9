set corner $::env(OWN_CORNER)
set limit $::env(OWN_SKEW_LIMIT)
set report_file $::env(OWN_REPORT)

source [file join [file dirname [info script]] read_levels.tcl]

# Skew is the tree's own spread, so the derates for variation come off.
unset_timing_derate

# A level without a tree has its registers on the clock gates and ports themselves.
set registers [all_registers -clock_pins]
set buffered 0
foreach pin $registers {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if { [llength $driver] == 1 && [regexp {^(BUF|HB|INV|CKINV|CKBUF)} [get_property [get_cells -of_objects $driver] ref_name]] } {
    incr buffered
  }
}
set share [expr { 100.0 * $buffered / max(1, [llength $registers]) }]
if { $share < 90 } {
  puts "FAIL  no clock tree: [format %.1f $share]% of [llength $registers] register clock pins hang on a buffer"
  exit 1
}

set report [open $report_file w]
puts $report "clock skew of $::env(OWN_TOP), corner $corner, [llength $registers] registers, [format %.1f $share]% on tree buffers"
set failed 0
foreach clock [all_clocks] {
  set name [get_property $clock name]
  set early ""
  set late ""
  set count 0
  foreach pin [all_registers -clock $name -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival == "" || $arrival == "INF" || $arrival == "-INF" } {
      continue
    }
    incr count
    if { $early == "" || $arrival < [lindex $early 0] } {
      set early [list $arrival [get_full_name $pin]]
    }
    if { $late == "" || $arrival > [lindex $late 0] } {
      set late [list $arrival [get_full_name $pin]]
    }
  }
  if { $count == 0 } {
    puts "FAIL  clock $name reaches no register"
    exit 1
  }
  set skew [expr { [lindex $late 0] - [lindex $early 0] }]
  set verdict [expr { $skew <= $limit ? "PASS" : "FAIL" }]
  if { $verdict == "FAIL" } {
    set failed 1
  }
  set line "$verdict  $::env(OWN_TOP) $name $corner: $count registers, arrival [format %.1f [lindex $early 0]] to [format %.1f [lindex $late 0]] ps, skew [format %.1f $skew] ps (limit $limit ps)"
  puts $line
  puts $report $line
  puts $report "  earliest [lindex $early 1]"
  puts $report "  latest   [lindex $late 1]"
}
close $report

if { $failed } {
  puts "CLOCK SKEW FAIL $corner"
  exit 1
}
puts "CLOCK SKEW PASS $corner"
