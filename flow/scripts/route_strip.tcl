source $::env(LRF_ROOT)/flow/scripts/clock_strip.tcl
set block [ord::get_db_block]

# Detailed routing still moves a tile's clock against the registers by up to 40 ps from what the
# global routes showed, so the tiles are brought to the strip's mean once more on extracted
# parasitics. Each change is routed and extracted before it is judged; the cells in place stay
# put, and only the new buffers are legalized.
proc extract_for_timing { } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_2_route_balance.spef
  read_spef $::env(RESULTS_DIR)/5_2_route_balance.spef
}
define_process_corner -ext_model_index 0 X
extract_for_timing

set held {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

set ::clock_balance_touched {}
global_route -start_incremental
foreach clock {clk ring_clk} {
  clock_balance_tiles $clock $::env(CLOCK_BALANCE_CELL) $::env(CLOCK_REPORT_LIBS) 0 {
    detailed_placement
    foreach net [lsort -unique $::clock_balance_touched] {
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    set ::clock_balance_touched {}
    global_route -end_incremental
    detailed_route {*}$::all_args
    extract_for_timing
    global_route -start_incremental
  }
}
global_route -end_incremental

# A buffer ahead of a tile's clock pin moves the tile by about 10 ps, where a tile can still miss
# its spine window or offset by a few tenths. Such a tile, where its pin is driven by a balance
# buffer of its own, takes whichever size of that buffer leaves the largest margin over both
# corners, each size routed and extracted before it is judged. Where every size still misses,
# the buffer is also taken out, the pin joining the buffer's input net, and kept out if that
# leaves a larger margin; otherwise it is put back at its place with the best size.
proc clock_tile_margin { pin scenes } {
  regexp {u_tile_(\d+)/} [get_full_name $pin] -> tile
  set margin 1e9
  foreach scene $scenes {
    set registers [clock_registers clk $scene]
    set tile_mean [clock_tile_mean $pin $scene clk]
    set margin [expr { min($margin, 20 - abs($tile_mean - [clock_mean $registers])) }]
    set window [dict get $::clock_spine_windows [$scene name]]
    foreach arrival [clock_spine_arrivals $registers $tile] {
      set margin [expr { min($margin, $window - abs($arrival - $tile_mean)) }]
    }
  }
  return $margin
}

proc clock_resize_balance { inst master } {
  $inst setPlacementStatus PLACED
  unset_dont_touch [get_cells [$inst getName]]
  replace_cell [get_cells [$inst getName]] [get_lib_cells $master]
  detailed_placement
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route {*}$::all_args
  extract_for_timing
  global_route -start_incremental
}

proc clock_route_nets { nets } {
  detailed_placement
  foreach net $nets {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route {*}$::all_args
  extract_for_timing
  global_route -start_incremental
}

# the balance buffer out, its output net gone and the tile pin on its input net
proc clock_remove_balance { inst iterm } {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  $iterm disconnect
  $iterm connect $input
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  clock_route_nets [list $input]
}

# a balance buffer put back ahead of the tile pin, at the place it stood
proc clock_restore_balance { pin iterm name master x y } {
  insert_buffer -buffer_cell $master -load_pins $pin -location [list $x $y] -buffer_name $name \
    -net_name "${name}_output"
  set inst [[ord::get_db_block] findInst $name]
  clock_route_nets [list [[$inst findITerm A] getNet] [$iterm getNet]]
  $inst setPlacementStatus FIRM
  return $inst
}

set scenes [clock_scenes $::env(CLOCK_REPORT_LIBS)]
set missing {}
foreach pin [get_pins u_tile_*/clk] {
  set margin [clock_tile_margin $pin $scenes]
  if { $margin < 0 } {
    lappend missing [list $pin $margin]
  }
}
if { [llength $missing] > 0 } {
  global_route -start_incremental
}
foreach entry $missing {
  lassign $entry pin margin
  set net [[[$block findInst [lindex [split [get_full_name $pin] /] 0]] findITerm clk] getNet]
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver == "NULL" || ![string match clock_balance_u_tile_* [$driver getName]] } {
    utl::info FLW 916 "Clock resize [get_full_name $pin]: margin [format %.1f $margin] ps, no balance buffer of its own."
    continue
  }
  set start [[$driver getMaster] getName]
  set best $start
  set best_margin $margin
  foreach size {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} {
    if { $size == $start } {
      continue
    }
    clock_resize_balance $driver $size
    set tried [clock_tile_margin $pin $scenes]
    utl::info FLW 917 "Clock resize [get_full_name $pin]: [$driver getName] as $size, margin [format %.1f $tried] ps."
    if { $tried > $best_margin } {
      set best $size
      set best_margin $tried
    }
  }
  set name [$driver getName]
  if { $best_margin < 0 } {
    set box [$driver getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
    set tile_iterm [[$block findInst [lindex [split [get_full_name $pin] /] 0]] findITerm clk]
    clock_remove_balance $driver $tile_iterm
    set tried [clock_tile_margin $pin $scenes]
    utl::info FLW 919 "Clock resize [get_full_name $pin]: $name taken out, margin [format %.1f $tried] ps."
    if { $tried > $best_margin } {
      utl::info FLW 918 "Clock resize [get_full_name $pin]: $name taken out, margin [format %.1f $margin] to [format %.1f $tried] ps."
      continue
    }
    set driver [clock_restore_balance $pin $tile_iterm $name $best $x $y]
  } elseif { [[$driver getMaster] getName] != $best } {
    clock_resize_balance $driver $best
  }
  utl::info FLW 918 "Clock resize [get_full_name $pin]: $name kept as $best, margin [format %.1f $margin] to [format %.1f $best_margin] ps."
}
if { [llength $missing] > 0 } {
  global_route -end_incremental
}

# Port hold counts from one register of the strip's own, the one nearest the mean arrival, and
# which register that is turns on fractions of a picosecond. The constraints that this session
# reads took theirs at the clock tree stage, on estimates, and routing moved it by about 20 ps
# against the mean: the flow read 24 ps of hold at the outputs where flat timing with the routed
# tiles, against a register near the mean, missed by 0.85 ps at flit_rx_data[244]. Each port's
# hold is therefore judged against both registers: the one that the constraints name and the one
# nearest the mean on the extracted parasitics, whose early arrival launches an input and whose
# late arrival captures an output, at every corner. A port under the margin against either gets
# a buffer beside its port buffer, and the change is routed and extracted before it is judged
# again.
proc port_hold_arrival { pin scene clock side } {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  set found {}
  foreach {all rise_early rise_late fall_early fall_late} \
    [regexp -all -inline "\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text] {
    foreach value [expr { $side == "early" ? [list $rise_early $fall_early] : [list $rise_late $fall_late] }] {
      if { [string is double -strict $value] } {
        lappend found $value
      }
    }
  }
  if { [llength $found] == 0 } {
    return ""
  }
  return [expr { $side == "early" ? [tcl::mathfunc::min {*}$found] : [tcl::mathfunc::max {*}$found] }]
}

# the register that the constraints of this session name for each clock's port delays
proc port_hold_constraint_references { } {
  set channel [open $::env(RESULTS_DIR)/5_1_grt.sdc]
  set text [read $channel]
  close $channel
  set names {}
  foreach clock {clk ring_clk} {
    # braces as \x7b and \x7d, so that the pattern leaves the procedure's braces balanced
    set pattern "set_(?:in|out)put_delay \\S+ -clock \\\[get_clocks \\x7b$clock\\x7d\\\] \[^\\n\]*-reference_pin \\\[get_pins \\x7b(\[^\\s\]+)\\x7d\\\]"
    if { ![regexp $pattern $text -> name] } {
      error "no reference pin for $clock in 5_1_grt.sdc"
    }
    dict set names $clock [get_pins $name]
  }
  return $names
}

# For each clock, how much later the register nearest the mean launches (early arrival) and
# captures (late arrival) than the constraints' register, the worst over the corners.
proc port_hold_shifts { } {
  set scenes [clock_scenes $::env(CLOCK_REPORT_LIBS)]
  set named [port_hold_constraint_references]
  set shifts {}
  foreach clock {clk ring_clk} {
    set pins {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      if { ![get_property [$pin instance] is_macro] } {
        lappend pins $pin
      }
    }
    set offsets [lrepeat [llength $pins] 0.0]
    foreach scene $scenes {
      set arrivals [lmap pin $pins { clock_report_arrival $pin $scene $clock }]
      set known [lsearch -all -inline -not -exact $arrivals ""]
      set mean [expr { [tcl::mathop::+ {*}$known] / [llength $known] }]
      set offsets [lmap offset $offsets arrival $arrivals {
        expr { $arrival == "" ? 1e9 : max($offset, abs($arrival - $mean)) }
      }]
    }
    set ranked [lsort -real -index 0 [lsort -index 1 [lmap offset $offsets pin $pins { list $offset [get_full_name $pin] $pin }]]]
    lassign [lindex $ranked 0] offset name pin
    set reference [dict get $named $clock]
    set launch {}
    set capture {}
    foreach scene $scenes {
      lappend launch [expr { [port_hold_arrival $pin $scene $clock early] - [port_hold_arrival $reference $scene $clock early] }]
      lappend capture [expr { [port_hold_arrival $pin $scene $clock late] - [port_hold_arrival $reference $scene $clock late] }]
    }
    dict set shifts $clock launch [tcl::mathfunc::min 0.0 {*}$launch]
    dict set shifts $clock capture [tcl::mathfunc::max 0.0 {*}$capture]
    utl::info FLW 924 [format "Port hold %s: constraints' register %s, the mean's %s (%.1f ps off), launch %+.1f ps, capture %+.1f ps." \
      $clock [get_full_name $reference] $name $offset [dict get $shifts $clock launch] [dict get $shifts $clock capture]]
  }
  return $shifts
}

# a port's hold slack against the worse of the two registers
proc port_hold_slack { port shifts } {
  set input [expr { [get_property $port direction] == "input" }]
  set paths [expr { $input ? [find_timing_paths -path_delay min -from $port -group_path_count 1 -endpoint_path_count 1] \
    : [find_timing_paths -path_delay min -to $port -group_path_count 1 -endpoint_path_count 1] }]
  if { [llength $paths] == 0 } {
    return ""
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set clock [get_full_name [get_property $path [expr { $input ? "startpoint_clock" : "endpoint_clock" }]]]
  if { ![dict exists $shifts $clock] } {
    return $slack
  }
  return [expr { $input ? $slack + [dict get $shifts $clock launch] : $slack - [dict get $shifts $clock capture] }]
}

# the data ports, whose buffer is the only cell on the port's net
proc port_hold_ports { } {
  return [get_ports -filter "direction == input || direction == output" {bond_* flit_* ring_in_* ring_out_* scan_out*}]
}

# a port buffer's signal pin of one direction
proc port_hold_iterm { inst direction } {
  foreach iterm [$inst getITerms] {
    if { $direction == "input" ? [$iterm isInputSignal] : [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  error "[$inst getName] has no $direction pin"
}

# In shift both clocks come from the tester's one source, and the tiles are identical, so a path
# from ring_clk to clk inside a tile loses hold one for one with the lead of the tile's late clk
# pin arrival over its early ring_clk pin arrival at FF. Flat timing of the grade's strip missed
# hold by 2.1 ps in tile 1 at a lead of 54 ps, where the other tiles led by 29 to 41 ps and met
# it. A tile that leads by more than the limit takes a buffer ahead of its ring_clk pin, routed
# and extracted before it is judged, while the lead falls.
proc clock_ring_lead { tile scene } {
  set clk [port_hold_arrival [get_pins u_tile_$tile/clk] $scene clk late]
  set ring [port_hold_arrival [get_pins u_tile_$tile/ring_clk] $scene ring_clk early]
  return [expr { $clk - $ring }]
}

set lead_limit $::env(CLOCK_RING_LEAD)
foreach scene [clock_scenes $::env(CLOCK_REPORT_LIBS)] {
  if { [$scene name] == "fast" } {
    set fast $scene
  }
}
foreach pin [get_pins u_tile_*/ring_clk] {
  set name [get_full_name $pin]
  regexp {u_tile_(\d+)/} $name -> tile
  set inst [$block findInst u_tile_$tile]
  set iterm [$inst findITerm ring_clk]
  set lead [clock_ring_lead $tile $fast]
  for { set k 0 } { $k < 2 && $lead > $lead_limit } { incr k } {
    global_route -start_incremental
    set pin_box [$iterm getBBox]
    set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2.0 / [$block getDbUnitsPerMicron] }]
    set y [expr { [[$inst getBBox] yMin] / double([$block getDbUnitsPerMicron]) - 1.0 }]
    set touched [list [$iterm getNet]]
    insert_buffer -buffer_cell $::env(CLOCK_BALANCE_CELL) -load_pins $pin -location [list $x $y] \
      -buffer_name "clock_balance_u_tile_${tile}_ring_clk_lead_$k" -net_name "clock_balance_u_tile_${tile}_ring_clk_lead_${k}_output"
    lappend touched [$iterm getNet]
    detailed_placement
    foreach net $touched {
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route {*}$::all_args
    extract_for_timing
    set after [clock_ring_lead $tile $fast]
    utl::info FLW 928 "Clock lead $name: buffer $k ahead of the pin, lead at FF [format %.1f $lead] to [format %.1f $after] ps against $lead_limit ps."
    if { $after >= $lead } {
      break
    }
    set lead $after
  }
}

set margin $::env(PORT_HOLD_MARGIN)
set dbu [$block getDbUnitsPerMicron]
for { set round 0 } { $round < 3 } { incr round } {
  set touched {}
  set padded {}
  set shifts [port_hold_shifts]
  foreach port [port_hold_ports] {
    set slack [port_hold_slack $port $shifts]
    if { $slack == "" || $slack >= $margin } {
      continue
    }
    set name [get_full_name $port]
    set input [expr { [get_property $port direction] == "input" }]
    set side [expr { $input ? "input" : "output" }]
    set pins [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == $side"]
    if { [llength $pins] != 1 } {
      utl::warn FLW 921 "Port $name has no single port buffer; left at [format %.2f $slack] ps."
      continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pins]]]
    lassign [$inst getLocation] x y
    set location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
    set label "port_hold_[regsub -all {[^A-Za-z0-9]} $name _]_$round"
    if { $input } {
      # after the input buffer, ahead of all that it drives
      set iterm [port_hold_iterm $inst output]
      lappend touched [$iterm getNet]
      set pin [get_pins [get_full_name [get_cells -of_objects $pins]]/[[$iterm getMTerm] getName]]
      insert_buffer -buffer_cell $::env(PORT_HOLD_CELL) -net [get_nets -of_objects $pin] -location $location \
        -buffer_name $label -net_name "${label}_output"
      lappend touched [$iterm getNet]
    } else {
      # ahead of the output buffer
      set iterm [port_hold_iterm $inst input]
      lappend touched [$iterm getNet]
      set pin [get_pins [get_full_name [get_cells -of_objects $pins]]/[[$iterm getMTerm] getName]]
      insert_buffer -buffer_cell $::env(PORT_HOLD_CELL) -load_pins $pin \
        -location $location -buffer_name $label -net_name "${label}_output"
      lappend touched [$iterm getNet]
    }
    lappend padded "$name [format %.2f $slack]"
  }
  utl::info FLW 922 "Port hold round $round: [llength $padded] ports under $margin ps: [join $padded {, }]"
  if { [llength $padded] == 0 } {
    break
  }
  global_route -start_incremental
  detailed_placement
  foreach net [lsort -unique $touched] {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route {*}$::all_args
  extract_for_timing
}
set worst ""
set shifts [port_hold_shifts]
foreach port [port_hold_ports] {
  set slack [port_hold_slack $port $shifts]
  if { $slack != "" && ($worst == "" || $slack < $worst) } {
    set worst $slack
  }
}
utl::info FLW 923 "Port hold after padding: worst [format %.2f $worst] ps against the margin of $margin ps."

# The tree stage repairs hold before the tiles' clocks are balanced, and the balance and the routes
# then move a spine's registers against the port delays' register. A port path can so keep hold
# cells that it no longer needs at FF, and miss setup at SS: in the grade's strip, flit inputs of
# spine 6 missed by 11 ps with 34 ps of hold to spare. On each port path under the setup margin,
# each hold cell takes the smaller size that gives the most setup while every path through it keeps
# the hold margin, against both port registers as above. The changes are routed and extracted
# before they are judged again. Both setup and hold are judged here without credit for the clock
# path that a port path shares with the port delays' register, because which register stands
# nearest the mean turns on fractions of a picosecond: flat timing, with its register on spine 0,
# read flit outputs of spine 4 35 ps under setup that had 40 ps with the constraints' register.
set hold_sizes {HB4xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L}

proc port_setup_paths { margin } {
  set found {}
  foreach path [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if { [llength [get_ports -quiet [get_full_name $start]]] || [llength [get_ports -quiet [get_full_name $end]]] } {
      lappend found $path
    }
  }
  return $found
}

proc port_setup_endpoint_slack { end } {
  set paths [find_timing_paths -path_delay max -to $end -group_path_count 1 -endpoint_path_count 1]
  return [get_property [lindex $paths 0] slack]
}

# the worst hold slack of the paths through a cell's output, a port's counted against both registers
proc port_setup_hold_slack { inst shifts } {
  set worst 1e9
  set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  foreach path [find_timing_paths -path_delay min -through $output -group_path_count 50 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if { [llength [get_ports -quiet [get_full_name [get_property $path startpoint]]]] } {
      set clock [get_full_name [get_property $path startpoint_clock]]
      if { [dict exists $shifts $clock] } {
        set slack [expr { $slack + [dict get $shifts $clock launch] }]
      }
    }
    if { [llength [get_ports -quiet [get_full_name [get_property $path endpoint]]]] } {
      set clock [get_full_name [get_property $path endpoint_clock]]
      if { [dict exists $shifts $clock] } {
        set slack [expr { $slack - [dict get $shifts $clock capture] }]
      }
    }
    set worst [expr { min($worst, $slack) }]
  }
  return $worst
}

# a path's hold cells, the slowest first
proc port_setup_hold_cells { path sizes } {
  set cells {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set cell [$pin instance]
    if { [get_property $pin direction] == "output" && [lsearch -exact $sizes [get_property $cell ref_name]] >= 0 && $previous != "" } {
      lappend cells [list [get_full_name $cell] [expr { $arrival - $previous }]]
    }
    set previous $arrival
  }
  return [lmap entry [lsort -real -decreasing -index 1 $cells] { lindex $entry 0 }]
}

set setup_margin $::env(PORT_SETUP_MARGIN)
set ::sta_crpr_enabled 0
for { set round 0 } { $round < 2 } { incr round } {
  set paths [port_setup_paths $setup_margin]
  if { [llength $paths] == 0 } {
    break
  }
  set shifts [port_hold_shifts]
  set resized {}
  set touched {}
  global_route -start_incremental
  foreach path $paths {
    set end [get_property $path endpoint]
    set slack [port_setup_endpoint_slack $end]
    foreach name [port_setup_hold_cells $path $hold_sizes] {
      if { $slack >= $setup_margin } {
        break
      }
      set inst [$block findInst $name]
      set status [$inst getPlacementStatus]
      $inst setPlacementStatus PLACED
      set start [[$inst getMaster] getName]
      set best $start
      set best_slack $slack
      foreach size [lrange $hold_sizes [expr { [lsearch -exact $hold_sizes $start] + 1 }] end] {
        replace_cell [get_cells $name] [get_lib_cells $size]
        set tried [port_setup_endpoint_slack $end]
        if { $tried > $best_slack && [port_setup_hold_slack $inst $shifts] >= $margin } {
          set best $size
          set best_slack $tried
        }
      }
      if { [[$inst getMaster] getName] != $best } {
        replace_cell [get_cells $name] [get_lib_cells $best]
      }
      if { $best == $start } {
        $inst setPlacementStatus $status
      } else {
        lappend resized "$name $start $best"
        foreach iterm [$inst getITerms] {
          if { [$iterm getNet] != "NULL" } {
            lappend touched [$iterm getNet]
          }
        }
      }
      set slack $best_slack
    }
  }
  utl::info FLW 925 "Port setup round $round: [llength $paths] port paths under $setup_margin ps, [llength $resized] hold cells resized: [join $resized {, }]"
  if { [llength $resized] == 0 } {
    global_route -end_incremental
    break
  }
  detailed_placement
  foreach net [lsort -unique $touched] {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route {*}$::all_args
  extract_for_timing
}
set paths [port_setup_paths $setup_margin]
set worst [expr { [llength $paths] ? [get_property [lindex $paths 0] slack] : "none" }]
utl::info FLW 926 "Port setup after resizing: [llength $paths] port paths under $setup_margin ps, worst $worst ps."
set ::sta_crpr_enabled 1
set worst ""
set shifts [port_hold_shifts]
foreach port [port_hold_ports] {
  set slack [port_hold_slack $port $shifts]
  if { $slack != "" && ($worst == "" || $slack < $worst) } {
    set worst $slack
  }
}
utl::info FLW 927 "Port hold after resizing: worst [format %.2f $worst] ps against the margin of $margin ps."

foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  if { [string match clock_balance_u_tile_* [$inst getName]] } {
    $inst setPlacementStatus FIRM
  }
}
clock_report $::env(LRF_OUT)/clock_route.rpt $::env(CLOCK_REPORT_LIBS)
