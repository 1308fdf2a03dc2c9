foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
source $::env(REPORT_RC)
if { [info exists ::env(REPORT_SPEF)] } {
  read_spef $::env(REPORT_SPEF)
} elseif { [grt::have_routes] } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set corner "$::env(REPORT_MODE) $::env(REPORT_CORNER)"
set report [open $::env(REPORT_OUT) w]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Each register's latency is taken midway between its early and late arrival, as sign-off does.
proc latency { pin } {
  return [expr { ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0 }]
}

# latencies by clock, and of every sink where asked
if { [info exists ::env(REPORT_SINKS)] } {
  set sinks [open $::env(REPORT_SINKS) w]
}
foreach clock {clk ring_clk} {
  set times {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set time [latency $pin]
    dict set latencies $clock [get_full_name $pin] $time
    if { [info exists sinks] } {
      puts $sinks [format "%s %s %.3f" $clock [get_full_name $pin] $time]
    }
    lappend times $time
  }
  set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
  dict set means $clock $mean
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts $report [format "%s %s: %d registers, latency %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
    $corner $clock [llength $times] $low $high $mean [expr { $high - $low }]]
}

if { [info exists sinks] } {
  close $sinks
}

# the registers on port paths, each against its own clock's mean
set skipped {clk ring_clk rst_n ring_rst_n scan_en test_mode}
set inputs {}
foreach port [all_inputs] {
  if { [get_full_name $port] ni $skipped } {
    lappend inputs $port
  }
}
set outputs [all_outputs]
set port_registers {}
foreach port $inputs {
  foreach end [find_timing_paths -from $port -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $end endpoint]
    if { ![get_property $pin is_port] } {
      lappend port_registers [get_full_name [get_pins -of_objects [get_cells -of_objects $pin] -filter "name == CLK"]]
    }
  }
}
foreach port $outputs {
  foreach end [find_timing_paths -to $port -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $end startpoint]
    if { ![get_property $pin is_port] } {
      lappend port_registers [get_full_name [get_pins -of_objects [get_cells -of_objects $pin] -filter "name == CLK"]]
    }
  }
}
set port_registers [lsort -unique $port_registers]
set offsets {}
foreach name $port_registers {
  foreach clock {clk ring_clk} {
    if { [dict exists $latencies $clock $name] } {
      lappend offsets [list [expr { [dict get $latencies $clock $name] - [dict get $means $clock] }] $name $clock]
    }
  }
}
set offsets [lsort -real -index 0 $offsets]
set worst 0.0
foreach offset $offsets {
  set worst [expr { max($worst, abs([lindex $offset 0])) }]
}
puts $report [format "%s port registers: %d, offset from the mean %.1f to %.1f ps, largest %.1f ps" \
  $corner [llength $offsets] [lindex $offsets 0 0] [lindex $offsets end 0] $worst]
foreach offset [concat [lrange $offsets 0 4] [lrange $offsets end-4 end]] {
  puts $report [format "  %7.1f ps  %s (%s)" {*}$offset]
}

# leaf buffers of the bond registers along the north edge
set leaves {}
foreach name $port_registers {
  set inst [$block findInst [string range $name 0 [expr { [string last / $name] - 1 }]]]
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  set box [$inst getBBox]
  if { [$box yMin] < [[$block getCoreArea] yMax] - 4 * 0.27 * $dbu - 1 } {
    continue
  }
  dict lappend leaves [$driver getName] $name
}
set places {}
dict for {leaf sinks} $leaves {
  set box [[$block findInst $leaf] getBBox]
  lappend places [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { [$box yMin] / double($dbu) }] [llength $sinks] $leaf]
}
set places [lsort -real -index 0 $places]
set gaps {}
for { set k 1 } { $k < [llength $places] } { incr k } {
  lappend gaps [expr { [lindex $places $k 0] - [lindex $places [expr { $k - 1 }] 0] }]
}
set counts [lmap place $places { lindex $place 2 }]
set heights [lmap place $places { lindex $place 1 }]
puts $report [format "%s bond register leaf buffers: %d, %d to %d registers each, x %.1f to %.1f um, largest gap %.1f um, y %.2f to %.2f um" \
  $corner [llength $places] [tcl::mathfunc::min {*}$counts] [tcl::mathfunc::max {*}$counts] \
  [lindex $places 0 0] [lindex $places end 0] [tcl::mathfunc::max {*}$gaps] \
  [tcl::mathfunc::min {*}$heights] [tcl::mathfunc::max {*}$heights]]
foreach place $places {
  puts $report [format "  x %6.1f y %5.2f  %2d registers  %s" {*}$place]
}

# timing in this mode and corner
puts $report [format "%s setup worst %.1f ps, total %.1f ps; hold worst %.1f ps, total %.1f ps" \
  $corner [sta::worst_slack -max] [sta::total_negative_slack -max] \
  [sta::worst_slack -min] [sta::total_negative_slack -min]]
close $report
report_checks -path_delay min -group_path_count 20 -format end -slack_max 0
report_checks -path_delay max -group_path_count 20 -format end -slack_max 0
