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

with_output_to_variable annotation { report_activity_annotation }
if { ![regexp {unannotated\s+(\d+)} $annotation -> pins] || $pins == 0 } {
  puts "FAIL  no pins to annotate in $::env(OWN_DEF)"
  exit 1
}

# The design's power without its hardened blocks, which their own level counts. Each file must
# give activity to every pin, since a pin that it leaves out keeps the previous file's. An entry
# without a file comes first and gives the clock network at the full rate of its clocks, since
# every pin then has the activity that the constraints give it.
set entries [open $::env(OWN_ENTRIES)]
set results [open $::env(OWN_RESULTS) w]
set read 0
while { [gets $entries line] >= 0 } {
  lassign $line name scope dump
  if { $dump == "-" } {
    if { $read } {
      puts "FAIL  $name comes after an activity file"
      exit 1
    }
    set annotated 0
    set missing $pins
  } else {
    if { ![file exists $dump] } {
      puts "FAIL  missing $dump"
      exit 1
    }
    # the body runs in a scope of its own, so it gets the values and not the names
    with_output_to_variable message [list read_saif -scope $scope $dump]
    if { ![regexp {Annotated (\d+) pin activities} $message -> annotated] } {
      puts "FAIL  no activity read from $dump"
      exit 1
    }
    set missing [expr { $pins - $annotated }]
    if { $missing > 0.05 * $pins } {
      puts "FAIL  $dump gives activity to $annotated pins and none to $missing"
      exit 1
    }
    set read 1
  }

  # internal and switching power of the clock network apart, its leakage stays with the rest
  set power [sta::design_power [sta::cmd_scene]]
  set total [expr { [lindex $power 3] - [lindex $power 19] }]
  set internal [expr { [lindex $power 0] - [lindex $power 16] }]
  set switching [expr { [lindex $power 1] - [lindex $power 17] }]
  set leakage [expr { [lindex $power 2] - [lindex $power 18] }]
  set clock [expr { [lindex $power 12] + [lindex $power 13] }]
  puts $results "$name $total $internal $switching $leakage $clock $annotated $missing"
  flush $results
}
close $results
close $entries
