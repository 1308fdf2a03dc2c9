set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the clock targets on the extracted parasitics
source $::env(LRF_ROOT)/flow/scripts/clock_strip.tcl
clock_report $::env(LRF_OUT)/clock_final.rpt $::env(CLOCK_REPORT_LIBS)

# the strip's own cells by kind and Vt, without taps, fill and the tiles
set cells 0
set area 0.0
set counts [dict create L 0 SL 0 R 0]
set kinds [dict create flops 0 latches 0 clock 0 hold 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name] } {
    continue
  }
  incr cells
  set area [expr { $area + [$master getWidth] * [$master getHeight] }]
  regexp {_ASAP7_75t_([A-Z]+)$} $name -> vt
  dict incr counts $vt
  if { [regexp {^(SDFH|DFF)} $name] } {
    dict incr kinds flops
  } elseif { [string match DLL* $name] } {
    dict incr kinds latches
  } elseif { [regexp {^(clkbuf|clock_)} [$inst getName]] } {
    dict incr kinds clock
  } elseif { [string match hold* [$inst getName]] } {
    dict incr kinds hold
  }
}
set report [open $::env(LRF_OUT)/final_cells.rpt w]
puts $report "cells $cells"
dict for {kind count} $kinds {
  puts $report "$kind $count"
}
puts $report "cell area [format %.1f [expr { $area / $dbu / $dbu }]] um2"
dict for {vt count} $counts {
  puts $report "Vt $vt $count ([format %.1f [expr { 100.0 * $count / $cells }]]%)"
}
close $report
