set corner $::env(OWN_CORNER)
set mode $::env(OWN_MODE)
set report_file $::env(OWN_REPORT)

# The top's port budgets are its own. Its sign-off, with the tiles as macros, measures them from the
# register nearest the mean rising clock arrival of the top's registers. Linked flat, at_mean_arrival
# would take that mean over every tile register too, and a fraction of a picosecond moves its choice
# to the other half of the tree. The constraints call this instead, with the same rule applied to the
# registers outside the tiles.
proc top_reference {clock} {
  if { !$::clock_tree_built } {
    return [list -clock $clock]
  }
  set tile_names [lmap tile $::tiles { get_full_name $tile }]
  set head "($clock ^) r "
  set arrivals {}
  set registers 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if { [lindex [split $name /] 0] in $tile_names } {
      continue
    }

    # clock gates and dividers are no sinks of the tree
    set cell [get_cells -of_objects $pin]
    set drives_clock 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if { [sta::is_clock $output] } {
        set drives_clock 1
      }
    }
    if { $drives_clock } {
      continue
    }

    incr registers
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set at [string first $head $text]
    if { $at >= 0 && [scan [string range $text [expr { $at + [string length $head] }] end] %f:%f early late] == 2 } {
      lappend arrivals [list $name [expr { ($early + $late) / 2 }] $pin]
    }
  }
  if { $registers == 0 } {
    puts "reference $clock none, no register of the top's own"
    return [list -clock $clock]
  }
  if { [llength $arrivals] == 0 } {
    puts "FAIL  no rising arrival of $clock at the $registers registers of the top's own"
    exit 1
  }

  set mean [expr { [tcl::mathop::+ {*}[lmap arrival $arrivals { lindex $arrival 1 }]] / [llength $arrivals] }]
  set ranked [lmap arrival $arrivals { list [expr { abs([lindex $arrival 1] - $mean) }] {*}$arrival }]
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] offset name arrival pin
  set line "reference $clock $name at [format %.1f $arrival] ps, mean [format %.1f $mean] ps of [llength $arrivals] registers of the top's own"
  puts $line
  lappend ::references $line
  return [list -clock $clock -reference_pin $pin]
}
set references {}
set port_reference top_reference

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

# worst hold through each kind of tile pin, where the tiles' minimum delays are tested
set pin_holds {}
foreach {kind pattern} {
  "bond inputs" bond_rx* "bond outputs" bond_tx* "flit inputs" flit_tx_valid* "flit inputs" flit_tx_data*
  "flit outputs" flit_rx* "flit outputs" flit_tx_credit* "flit outputs" flit_tx_ready "ring inputs" ring_in_*
  "ring outputs" ring_out_* "scan inputs" scan_in*
} {
  set pins {}
  foreach tile $tiles {
    lappend pins {*}[get_pins -quiet "[get_full_name $tile]/$pattern"]
  }
  if { [llength $pins] == 0 } {
    continue
  }
  foreach path [find_timing_paths -path_delay min -through $pins -group_path_count 1] {
    set slack [get_property $path slack]
    if { ![dict exists $pin_holds $kind] || $slack < [dict get $pin_holds $kind] } {
      dict set pin_holds $kind $slack
    }
  }
}
if { [dict size $pin_holds] == 0 } {
  puts "hold through tile pins: no pin of the tiles' port kinds"
}
dict for {kind slack} $pin_holds {
  puts [format "hold through tile %s %.1f ps" $kind $slack]
}

set report [open $report_file w]
puts $report "flat timing of $::env(OWN_TOP) with [llength $tiles] tiles, mode $mode, corner $corner"
puts $report "setup worst slack [format %.1f $setup] ps, total [format %.1f $setup_total] ps"
puts $report "hold worst slack [format %.1f $hold] ps, total [format %.1f $hold_total] ps"
dict for {kind slack} $pin_holds {
  puts $report [format "hold through tile %s %.1f ps" $kind $slack]
}
foreach line $references {
  puts $report $line
}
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
