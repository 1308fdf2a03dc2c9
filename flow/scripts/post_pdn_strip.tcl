source $::env(FLOORPLAN_DATA)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [lindex $floorplan_core 0]

# outlines of the tiles
set low {}
set high {}
set spans {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "lrf_tile" } {
    continue
  }
  set box [$inst getBBox]
  lappend low [$box yMin]
  lappend high [$box yMax]
  lappend spans [list [$box xMin] [$box xMax]]
}
set rows_low [tcl::mathfunc::min {*}$low]
set rows_high [tcl::mathfunc::max {*}$high]

# M7 straps stand every 0.675 um from the first. Outside the tiles every other pair is cut away
# with the vias that stand on it, which leaves the bands and the channels the tracks of a
# 2.7 um pitch.
set m7 [[$block getTech] findLayer M7]
set first [expr { round(($core_x + 2.7) * $dbu) }]
set step [expr { round(0.675 * $dbu) }]
set half [expr { round(0.3 * $dbu) }]
proc over_tile {x spans} {
  foreach span $spans {
    if { $x >= [lindex $span 0] && $x <= [lindex $span 1] } {
      return 1
    }
  }
  return 0
}

set cut 0
set removed 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set center_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set index [expr { round(double($center_x - $first) / $step) }]
      if { $index < 0 || $index % 4 < 2 || abs($center_x - $first - $index * $step) > $half } {
        continue
      }
      if { [$box isVia] } {
        set center_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
        if { $center_y >= $rows_low && $center_y <= $rows_high && [over_tile $center_x $spans] } {
          continue
        }
        set via_def [$box getBlockVia]
        if { $via_def == "NULL" } {
          set bottom [[[$box getTechVia] getBottomLayer] getName]
        } else {
          set bottom [[$via_def getBottomLayer] getName]
        }
        if { $bottom in {M2 M3 M4 M5 M6 M7} } {
          odb::dbSBox_destroy $box
          incr removed
        }
      } elseif { [[$box getTechLayer] getName] in {M3 M4 M5 M6} } {
        set center_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
        if { $center_y < $rows_low || $center_y > $rows_high || ![over_tile $center_x $spans] } {
          odb::dbSBox_destroy $box
          incr removed
        }
      } elseif { [$box getTechLayer] == $m7 && [$box xMax] - [$box xMin] == 2 * $half } {
        set x0 [$box xMin]
        set x1 [$box xMax]
        set y0 [expr { max([$box yMin], $rows_low) }]
        set y1 [expr { min([$box yMax], $rows_high) }]
        odb::dbSBox_destroy $box
        if { [over_tile $center_x $spans] } {
          odb::dbSBox_create $swire $m7 $x0 $y0 $x1 $y1 STRIPE
        }
        incr cut
      }
    }
  }
}
utl::report "Cut $cut filling M7 straps to the tiles and removed $removed vias and pads outside them."

source [file join [file dirname [info script]] bumps.tcl]
