source $::env(FLOORPLAN_DATA)
set block [ord::get_db_block]

# The registers at a port: for an input, those whose data input it reaches through at most two
# gates (the receive bond registers sit behind the test-mode gate, the flit registers behind their
# enable); for an output, the one that drives it through buffers and inverters.
proc port_registers { bterm } {
  set found {}
  set nets [list [$bterm getNet]]
  set input [expr { [$bterm getIoType] == "INPUT" }]
  for { set depth 0 } { $depth < 3 && [llength $nets] > 0 } { incr depth } {
    set next {}
    foreach net $nets {
      if { $net == "NULL" } {
        continue
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if { $input && [$iterm isInputSignal] } {
          if { [string match SDFH* $master] } {
            if { $pin == "D" } {
              lappend found $inst
            }
          } elseif { ![string match ICG* $master] } {
            foreach output [$inst getITerms] {
              if { [$output isOutputSignal] } {
                lappend next [$output getNet]
              }
            }
          }
        } elseif { !$input && [$iterm isOutputSignal] } {
          if { [string match SDFH* $master] } {
            lappend found $inst
          } elseif { [regexp {^(BUF|INV|HB)} $master] } {
            lappend next [[$inst findITerm A] getNet]
          }
        }
      }
    }
    set nets $next
  }
  if { [llength $found] > 2 } {
    return {}
  }
  return $found
}

proc add_region { name x0 y0 x1 y1 } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr { round($x0 * $dbu) }] [expr { round($y0 * $dbu) }] \
    [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }]
  return [odb::dbGroup_create $region $name]
}

# tile: the bond port registers in the top rows of their group's column, the flit port
# registers in the bottom rows under the flit pins
if { ![info exists floorplan_tile_x] } {
  lassign $floorplan_core core_x0 core_y0 core_x1 core_y1
  set dbu [$block getDbUnitsPerMicron]
  set bond_rows 4
  set flit_rows 8
  set bond_low [expr { $core_y1 - $bond_rows * 0.27 }]
  set flit_high [expr { $core_y0 + $flit_rows * 0.27 }]
  set columns [llength $floorplan_columns]

  set flit_x0 $core_x1
  set flit_x1 $core_x0
  foreach bterm [$block getBTerms] {
    if { [string match flit_* [$bterm getName]] } {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set flit_x0 [expr { min($flit_x0, [$box xMin] / double($dbu)) }]
      set flit_x1 [expr { max($flit_x1, [$box xMax] / double($dbu)) }]
    }
  }
  set flit_group [add_region flit_registers [expr { $flit_x0 - 20 }] $core_y0 [expr { $flit_x1 + 20 }] $flit_high]

  set bond_groups {}
  for { set k 0 } { $k < $columns - 1 } { incr k } {
    lappend bond_groups [add_region "bond_registers_$k" [lindex $floorplan_columns $k] $bond_low \
      [lindex $floorplan_columns [expr { $k + 1 }]] $core_y1]
  }

  set bonds 0
  set flits 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { ![string match bond_* $name] && ![string match flit_* $name] } {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
    set k 0
    while { $k < $columns - 2 && $x >= [lindex $floorplan_columns [expr { $k + 1 }]] } {
      incr k
    }
    foreach inst [port_registers $bterm] {
      if { [$inst getGroup] != "NULL" } {
        continue
      }
      if { [string match bond_* $name] } {
        [lindex $bond_groups $k] addInst $inst
        incr bonds
      } else {
        $flit_group addInst $inst
        incr flits
      }
    }
  }
  utl::info FLW 907 "Port registers: $bonds bond registers in the top $bond_rows rows of their columns, $flits flit registers under the flit pins."
  return
}

# The fabric reset tree spans the strip in three clocks. Left to the placer, a branch register
# sat among its far loads and its own input wire took the whole cycle, so the stage is held at
# the reset's entry in the middle of the south edge and each branch halfway to its far tile.
set band_low [lindex $floorplan_core 1]
set band_high $floorplan_tile_y
set entry_box [[lindex [[$block findBTerm rst_n] getBPins] 0] getBBox]
set entry [expr { ([$entry_box xMin] + [$entry_box xMax]) / 2.0 / [$block getDbUnitsPerMicron] }]
set tile_width [lindex $floorplan_tile_size 0]

# The ring reset synchronizer and its stages stay with the root and the sequencer at the west end.
set west [expr { [lindex $floorplan_tile_x 0] / 2 }]

proc hold_in_band { inst x name band_low band_high } {
  set group [[ord::get_db_block] findGroup $name]
  if { $group == "NULL" } {
    set group [add_region $name [expr { $x - 5.0 }] $band_low [expr { $x + 5.0 }] $band_high]
  }
  $group addInst $inst
}

# the tiles that a register's output reaches through buffers and inverters
proc tiles_reached { inst } {
  set tiles {}
  set nets [list [[$inst findITerm QN] getNet]]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set load [$iterm getInst]
      if { [regexp {^spine_reset\[(\d+)\]} [string map {\\ {}} [$load getName]] -> tile] } {
        lappend tiles $tile
      } elseif { [regexp {^(BUF|INV)} [[$load getMaster] getName]] } {
        lappend nets [[$load findITerm Y] getNet]
      }
    }
  }
  return $tiles
}

set centers {}
foreach x $floorplan_tile_x {
  lappend centers [expr { $x + $tile_width / 2 }]
}

set held 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if { [regexp {^spine_reset\[(\d+)\]} $name -> tile] } {
    hold_in_band $inst [lindex $centers $tile] "reset_tree_spine_$tile" $band_low $band_high
    incr held
  } elseif { [regexp {^reset_branch\[(\d+)\]} $name -> branch] } {
    set far $entry
    foreach tile [tiles_reached $inst] {
      set center [lindex $centers $tile]
      if { abs($center - $entry) > abs($far - $entry) } {
        set far $center
      }
    }
    hold_in_band $inst [expr { ($entry + $far) / 2 }] "reset_tree_branch_$branch" $band_low $band_high
    incr held
  } elseif { [string match {reset_stage*} $name] } {
    hold_in_band $inst $entry "reset_tree_stage" $band_low $band_high
    incr held
  } elseif { [regexp {^(u_ring_reset_sync\.|ring_reset_)} $name] } {
    hold_in_band $inst $west "ring_reset" $band_low $band_high
    incr held
  }
}
utl::info FLW 906 "Reset trees: $held registers held in the south band."
