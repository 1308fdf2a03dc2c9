set out $::env(LRF_OUT)
set block [ord::get_db_block]

# hand-off of the placed level
write_def $out/placed.def
write_verilog $out/placed.v

# placed timing at the slow corner, clocks still ideal
set report [open $out/placed_timing.rpt w]
puts $report "worst setup slack [format %.1f [sta::worst_slack -max]] ps"
puts $report "total negative setup slack [format %.1f [sta::total_negative_slack -max]] ps"
puts $report "worst hold slack [format %.1f [sta::worst_slack -min]] ps"
close $report
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack -format end >> $out/placed_timing.rpt
report_checks -path_delay max -group_path_count 8 -sort_by_slack -fields {fanout cap slew} -digits 1 >> $out/placed_timing.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format end >> $out/placed_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out/placed_timing.rpt
check_setup -verbose >> $out/placed_timing.rpt

# cells by kind and Vt, without taps and fill
set cells 0
set area 0.0
set counts [dict create L 0 SL 0 R 0]
set flops 0
set latches 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name] } {
    continue
  }
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + [$master getWidth] * [$master getHeight] }]
    continue
  }
  incr cells
  set area [expr { $area + [$master getWidth] * [$master getHeight] }]
  regexp {_ASAP7_75t_([A-Z]+)$} $name -> vt
  dict incr counts $vt
  if { [string match SDFH* $name] || [string match DFF* $name] } {
    incr flops
  }
  if { [string match DLL* $name] } {
    incr latches
  }
}
set dbu [$block getDbUnitsPerMicron]
set area [expr { $area / $dbu / $dbu }]
set macro_area [expr { $macro_area / $dbu / $dbu }]
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu - $macro_area }]
set report [open $out/placed_cells.rpt w]
puts $report "cells $cells"
puts $report "flops $flops"
puts $report "lockup latches $latches"
puts $report "cell area [format %.1f $area] um2"
puts $report "macro area [format %.1f $macro_area] um2"
puts $report "core area outside macros [format %.1f $core_area] um2"
puts $report "utilization [format %.1f [expr { 100 * $area / $core_area }]]%"
dict for {vt count} $counts {
  puts $report "Vt $vt $count ([format %.1f [expr { 100.0 * $count / $cells }]]%)"
}
close $report
