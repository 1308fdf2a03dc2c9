source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
source $::env(LRF_ROOT)/flow/scripts/modes_tile.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the start's cells and nets, which the patch must leave where they are
remove_fillers
set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [$inst getPlacementStatus]
}
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}
set clock_nets [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] == "CLOCK" } {
    dict set clock_nets [$net getName] 1
  }
}
puts "eco: start with [dict size $start_insts] cells and [dict size $start_nets] nets, [dict size $clock_nets] clock nets"

global_route -start_incremental

# the edit, written from the two netlists
set touched [dict create]
set added [list]
set removed 0

proc touch { net } {
  global touched
  dict set touched [$net getName] $net
}

proc eco_net { name } {
  global block
  set net [$block findNet $name]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc eco_cell { master_name name } {
  global db block added
  set master [$db findMaster $master_name]
  if { $master == "NULL" } {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if { $inst == "NULL" } {
    error "eco: cell $name not created"
  }
  lappend added $inst
}

proc eco_connect { inst_name pin net_name } {
  global block
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    error "eco: $inst_name has no pin $pin"
  }
  set net [eco_net $net_name]
  $iterm connect $net
  touch $net
}

proc eco_reconnect { inst_name pin net_name } {
  global block
  set inst [$block findInst $inst_name]
  if { $inst == "NULL" } {
    error "eco: no cell $inst_name"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if { $old != "NULL" } {
    touch $old
    $iterm disconnect
  }
  set net [eco_net $net_name]
  $iterm connect $net
  touch $net
}

proc eco_remove { inst_name } {
  global block removed
  set inst [$block findInst $inst_name]
  if { $inst == "NULL" } {
    error "eco: no cell $inst_name to remove"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      touch $net
    }
  }
  odb::dbInst_destroy $inst
  incr removed
}

source $::env(ECO_EDIT)

# nets that the removal left without a driver and a load
set emptied 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { $net != "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    dict unset touched $name
    odb::dbNet_destroy $net
    incr emptied
  }
}
puts "eco: [llength $added] cells added, $removed removed, $emptied nets emptied"

# New cells start where their neighbours pull them, every start cell held in place, and the
# detailed placer then takes them to free sites nearby.
proc neighbours { inst } {
  set result [list]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net isSpecial] } {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if { $other_inst != $inst } {
        lappend result $other_inst
      }
    }
  }
  return $result
}

set core [$block getCoreArea]
set centre_x [expr { ([$core xMin] + [$core xMax]) / 2 }]
set centre_y [expr { ([$core yMin] + [$core yMax]) / 2 }]
set is_new [dict create]
foreach inst $added {
  dict set is_new [$inst getName] 1
  $inst setLocation $centre_x $centre_y
}
set neighbour_lists [dict create]
foreach inst $added {
  dict set neighbour_lists [$inst getName] [neighbours $inst]
}
for { set round 0 } { $round < 40 } { incr round } {
  foreach inst $added {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach other [dict get $neighbour_lists [$inst getName]] {
      set box [$other getBBox]
      set weight [expr { [dict exists $is_new [$other getName]] ? 1 : 4 }]
      set sum_x [expr { $sum_x + $weight * ([$box xMin] + [$box xMax]) / 2.0 }]
      set sum_y [expr { $sum_y + $weight * ([$box yMin] + [$box yMax]) / 2.0 }]
      incr count $weight
    }
    if { $count > 0 } {
      $inst setLocation [expr { int($sum_x / $count) }] [expr { int($sum_y / $count) }]
    }
  }
}
foreach inst $added {
  $inst setPlacementStatus PLACED
}

proc hold_start_cells { status } {
  global block start_insts
  dict for {name placed} $start_insts {
    set inst [$block findInst $name]
    if { $inst != "NULL" } {
      $inst setPlacementStatus [expr { $status == "LOCKED" ? "LOCKED" : $placed }]
    }
  }
}

hold_start_cells LOCKED
detailed_placement
check_placement -verbose
global_connect

# repair of the patch's paths only: the start's cells and nets are not to be touched
foreach name [dict keys $start_insts] {
  set inst [$block findInst $name]
  if { $inst != "NULL" } {
    $inst setDoNotTouch 1
  }
}
# The start's nets that the new cells load are the patch's too: repair may buffer them.
foreach name [dict keys $start_nets] {
  set net [$block findNet $name]
  if { $net != "NULL" && ![$net isSpecial] && ![dict exists $touched $name] } {
    $net setDoNotTouch 1
  }
}
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -format end -group_path_count 5
report_checks -path_delay max -format end -group_path_count 5
# The tile stood 0.4 points under the top of its utilization band before the patch, so setup is
# repaired with no margin beyond the repair's own. No start cell moves, and the clock tree stays.
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}[env_var_or_empty REPAIR_HOLD_ARGS] -skip_cell_moves -verbose
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# every net of a cell that the patch or its repair placed, and every net that it cut
foreach inst [$block getInsts] {
  if { [dict exists $start_insts [$inst getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      touch $net
    }
  }
}
set rerouted 0
dict for {name net} $touched {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    continue
  }
  if { [dict exists $clock_nets $name] || [$net getSigType] == "CLOCK" } {
    error "eco: clock net $name would be rerouted"
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again"

foreach name [dict keys $start_insts] {
  set inst [$block findInst $name]
  if { $inst != "NULL" } {
    $inst setDoNotTouch 0
  }
}
# Clock nets stay under dont_touch, which keeps the detailed router off their wires.
foreach name [dict keys $start_nets] {
  set net [$block findNet $name]
  if { $net != "NULL" && ![$net isSpecial] && [$net isDoNotTouch] && ![dict exists $clock_nets $name] } {
    $net setDoNotTouch 0
  }
}
hold_start_cells PLACED

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# The router loads the wires that stand and may shift them to make way; the clock nets are
# routed first and give way last, and every one that still moved is counted.
set clock_lengths [dict create]
dict for {name flag} $clock_nets {
  dict set clock_lengths $name [[[$block findNet $name] getWire] getLength]
}
detailed_route -first_nets [dict keys $clock_nets] -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
set moved_clocks [list]
dict for {name length} $clock_lengths {
  set now [[[$block findNet $name] getWire] getLength]
  if { $now != $length } {
    lappend moved_clocks "$name [expr { ($now - $length) / double($dbu) }]"
  }
}
puts "eco: [llength $moved_clocks] of [dict size $clock_nets] clock nets moved by the router"

set report [open $::env(LRF_OUT)/eco_edit.rpt w]
puts $report "cells added [llength $added]"
puts $report "cells removed $removed"
puts $report "nets routed again $rerouted"
puts $report "clock nets moved by the router [llength $moved_clocks] of [dict size $clock_nets]"
foreach entry $moved_clocks {
  puts $report "  [lindex $entry 0] length change [format %.3f [lindex $entry 1]] um"
}
close $report

write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
