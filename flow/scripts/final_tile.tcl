set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cells by kind and Vt, without taps and fill
set cells 0
set area 0.0
set counts [dict create L 0 SL 0 R 0]
set kinds [dict create flops 0 latches 0 clock 0 hold 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [regexp {^(TAPCELL|FILLER|DECAP)} $name] } {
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
  } elseif { [string match clkbuf* [$inst getName]] } {
    dict incr kinds clock
  } elseif { [string match hold* [$inst getName]] } {
    dict incr kinds hold
  }
}
set area [expr { $area / $dbu / $dbu }]
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]
set report [open $::env(LRF_OUT)/final_cells.rpt w]
puts $report "cells $cells"
dict for {kind count} $kinds {
  puts $report "$kind $count"
}
puts $report "cell area [format %.1f $area] um2"
puts $report "core area [format %.1f $core_area] um2"
puts $report "utilization [format %.1f [expr { 100 * $area / $core_area }]]%"
dict for {vt count} $counts {
  puts $report "Vt $vt $count ([format %.1f [expr { 100.0 * $count / $cells }]]%)"
}
close $report

# timing of the flow's session, both corners on the extracted parasitics
set report [open $::env(LRF_OUT)/final_timing.rpt w]
puts $report "worst setup slack [format %.1f [sta::worst_slack -max]] ps"
puts $report "total negative setup slack [format %.1f [sta::total_negative_slack -max]] ps"
puts $report "worst hold slack [format %.1f [sta::worst_slack -min]] ps"
puts $report "total negative hold slack [format %.1f [sta::total_negative_slack -min]] ps"
close $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $::env(LRF_OUT)/final_timing.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $::env(LRF_OUT)/final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(LRF_OUT)/final_timing.rpt
