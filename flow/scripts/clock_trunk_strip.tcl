set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_CELL)]
set ::trunk_spacing [expr { $::env(CLOCK_TRUNK_SPACING) * $dbu }]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# The trunk of each clock is a binary tree along the south band from the port to a tap under each
# tile's clock pin. Every branch of a level has the same length and the same buffers, so each tap
# sees the same delay from the port; the tree builder then grows a small tree from each tap.
proc tree_nodes { taps } {
  set sum 0
  foreach tap $taps {
    set sum [expr { $sum + $tap }]
  }
  set middle [expr { $sum / [llength $taps] }]
  if { [llength $taps] == 1 } {
    return [list $middle {}]
  }
  set half [expr { [llength $taps] / 2 }]
  return [list $middle [list [tree_nodes [lrange $taps 0 [expr { $half - 1 }]]] \
    [tree_nodes [lrange $taps $half end]]]]
}

proc add_buffer { name x y input } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::trunk_master $name]
  $inst setLocation [expr { round($x) }] [expr { round($y) }]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  # The net takes a name of its own, since a parasitics file can't tell a node of a net from a
  # pin of an instance of the same name.
  set output [odb::dbNet_create $block "${name}_output"]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# A branch is a chain of equally spaced buffers, the last at the branch's end.
proc add_branch { clock path from to y input } {
  set steps [expr { max(1, int(ceil(abs($to - $from) / $::trunk_spacing))) }]
  set net $input
  for { set k 1 } { $k <= $steps } { incr k } {
    set x [expr { $from + ($to - $from) * $k / double($steps) }]
    set net [add_buffer "clock_trunk_${clock}_${path}_$k" $x $y $net]
  }
  return $net
}

proc add_tree { clock node path from y input } {
  lassign $node x children
  set net [add_branch $clock $path $from $x $y $input]
  if { [llength $children] == 0 } {
    return [list $net]
  }
  set taps {}
  set side 0
  foreach child $children {
    lappend taps {*}[add_tree $clock $child "$path$side" $x $y $net]
    incr side
  }
  return $taps
}

set tiles {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend tiles $inst
  }
}
set tiles [lsort -command { apply { { a b } {
  expr { [lindex [$a getLocation] 0] - [lindex [$b getLocation] 0] } } } } $tiles]

set row 0
foreach clock $::env(CLOCK_TRUNK_CLOCKS) {
  set port [$block findBTerm $clock]
  set source [$port getNet]
  set port_box [[lindex [$port getBPins] 0] getBBox]
  set port_x [expr { ([$port_box xMin] + [$port_box xMax]) / 2 }]

  set tap_x {}
  foreach tile $tiles {
    set pin_box [[$tile findITerm $clock] getBBox]
    lappend tap_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  }

  # each clock on rows of its own in the south band
  set y [expr { [$core yMin] + (2 + 12 * $row) * $row_height }]
  set sinks [$source getITerms]
  set root [add_buffer "clock_trunk_${clock}_root" $port_x $y $source]
  set tap_nets [add_tree $clock [tree_nodes $tap_x] "" $port_x $y $root]

  # every sink to the tap nearest to it along the strip
  set moved 0
  foreach iterm $sinks {
    set box [[$iterm getInst] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set nearest 0
    for { set t 1 } { $t < [llength $tap_x] } { incr t } {
      if { abs([lindex $tap_x $t] - $x) < abs([lindex $tap_x $nearest] - $x) } {
        set nearest $t
      }
    }
    $iterm disconnect
    $iterm connect [lindex $tap_nets $nearest]
    incr moved
  }
  set t 0
  foreach net $tap_nets {
    $net rename "clock_tap_${clock}_$t"
    incr t
  }
  utl::info FLW 910 "Clock trunk $clock: [llength $tap_nets] taps, $moved sinks moved onto them."
  incr row
}

# the trunk keeps its buffers through the later repairs
foreach inst [$block getInsts] {
  if { [string match clock_trunk_* [$inst getName]] } {
    set_dont_touch [$inst getName]
  }
}
global_connect
