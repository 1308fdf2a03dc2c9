source $::env(LRF_ROOT)/flow/scripts/clock_strip.tcl
source $::env(LRF_ROOT)/flow/scripts/modes_strip.tcl
estimate_parasitics -placement

# the register clock pins and tile clock pins below a net of the tree
proc tree_sinks { net } {
  set sinks {}
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if { [$master isBlock] || [$master isSequential] } {
        lappend sinks $iterm
      } elseif { [regexp {^(BUF|INV)} [$master getName]] } {
        foreach output [[$iterm getInst] getITerms] {
          if { [$output isOutputSignal] } {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $sinks
}

# mean arrival at the slow corner of what a tap clocks, a tile counted at its own mean
proc tap_arrival { net clock } {
  set scene [lindex [clock_scenes $::env(CLOCK_REPORT_LIBS)] 0]
  set total 0.0
  set count 0
  foreach iterm [tree_sinks $net] {
    set pin [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    if { [[[$iterm getInst] getMaster] isBlock] } {
      set arrival [clock_tile_mean $pin $scene $clock]
    } else {
      set arrival [clock_report_arrival $pin $scene $clock]
    }
    if { $arrival == "" } {
      continue
    }
    set total [expr { $total + $arrival }]
    incr count
  }
  return [expr { $total / $count }]
}

# The tree builder grows each tap's tree alone, so a tap with more registers below it comes
# later. Buffers at the head of the earlier taps bring each to within the tolerance before the
# latest, which leaves the tiles early for the balance after routing.
set block [ord::get_db_block]
foreach clock $::env(CLOCK_TRUNK_CLOCKS) {
  set taps {}
  for { set t 0 } { [$block findNet "clock_tap_${clock}_$t"] != "NULL" } { incr t } {
    lappend taps [$block findNet "clock_tap_${clock}_$t"]
  }
  set arrivals [lmap tap $taps { tap_arrival $tap $clock }]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set added 0
  foreach tap $taps arrival $arrivals {
    set head $tap
    set step 0
    while { $latest - $arrival > $::env(CLOCK_BALANCE_TOLERANCE) } {
      set loads {}
      foreach iterm [$head getITerms] {
        if { [$iterm isInputSignal] } {
          lappend loads [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
        }
      }
      set buffer [insert_buffer -buffer_cell $::env(CLOCK_TRUNK_CELL) -load_pins $loads \
        -buffer_name "clock_balance_[$tap getName]_$step" -net_name "[$tap getName]_balanced"]
      set head [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet]
      estimate_parasitics -placement
      set before $arrival
      set arrival [tap_arrival $tap $clock]
      incr step
      incr added
      if { $arrival <= $before } {
        break
      }
    }
  }
  utl::info FLW 911 "Clock balance $clock: [llength $taps] taps, $added buffers, latest tap at [format %.1f $latest] ps."
}
foreach inst [$block getInsts] {
  if { [string match clock_balance_* [$inst getName]] } {
    set_dont_touch [$inst getName]
  }
}

# The lockup latches at the scan outputs open on the falling edge, which the tree builder does not
# balance. At the slow corner the fall comes about 35 ps after the rise at the end of the strip's
# deep branches, and the outputs' budget counts from the registers' mean rise. Each latch climbs
# its branch to the first net whose fall comes at or before that mean, and a buffer left without
# loads is taken out.
set scene [lindex [clock_scenes $::env(CLOCK_REPORT_LIBS)] 0]
set mean [clock_mean [clock_registers clk $scene]]
foreach latch [get_cells scan_lockup_*_out] {
  set iterm [[$block findInst [get_full_name $latch]] findITerm CLK]
  set pin [get_pins [get_full_name $latch]/CLK]
  set before [clock_report_arrival $pin $scene clk fall]
  if { $before == "" } {
    utl::error FLW 915 "No falling clock edge reaches [get_full_name $pin]."
  }
  set steps 0
  while { [clock_report_arrival $pin $scene clk fall] > $mean } {
    set net [$iterm getNet]
    set driver "NULL"
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver [$other getInst]
      }
    }
    if { $driver == "NULL" || ![string match BUF* [[$driver getMaster] getName]] } {
      break
    }
    $iterm disconnect
    $iterm connect [[$driver findITerm A] getNet]
    if { [llength [$net getITerms]] == 1 } {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
    estimate_parasitics -placement
    incr steps
  }
  utl::info FLW 914 [format "Scan output latch %s: fall %.1f ps, now %.1f ps, %d levels up, mean rise %.1f ps." \
    [get_full_name $latch] $before [clock_report_arrival $pin $scene clk fall] $steps $mean]
}

# Every port path needs about 60 ps of hold padding at the fast corner, because its budget counts
# from the mean arrival under 5% derates on a deep tree. The kit's delay cells pad it with a third
# of the buffers; the flow bars them with the other small cells.
unset_dont_use [get_lib_cells {HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]

# setup and hold in both modes at both corners
repair_timing_helper -max_buffer_percent $::env(REPAIR_BUFFER_PERCENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# The later repairs add hold cells in the south band, and the legalizer made room for them by
# moving clock buffers, which undid the balance by up to 45 ps; the tree's cells stay put.
set fixed 0
foreach clock {clk ring_clk} {
  set nets [list [[$block findBTerm $clock] getNet]]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]] } {
        $inst setPlacementStatus FIRM
        incr fixed
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
}
utl::info FLW 912 "Clock tree: $fixed cells fixed in place."

# the clock targets, with the parasitics estimated from placement
clock_report $::env(LRF_OUT)/clock_cts.rpt $::env(CLOCK_REPORT_LIBS)
