# a file's text, read once a session
proc clock_file_text { path } {
  if { ![info exists ::clock_file_texts($path)] } {
    set channel [open $path]
    set ::clock_file_texts($path) [read $channel]
    close $channel
  }
  return $::clock_file_texts($path)
}

# a tile view's shortest or longest clock tree latency at the slew on its pin
proc clock_report_tile_latency { lib_file clock kind slew } {
  set text [clock_file_text $lib_file]
  set start [string first "pin(\"$clock\")" $text]
  set at [string first "timing_type : ${kind}_clock_tree_path" $text $start]
  if { $start < 0 || $at < 0 } {
    error "no $kind clock tree path on $clock in $lib_file"
  }
  regexp -start $at {cell_rise\(([a-z_0-9]+)\) \{\s*values\("([^"]+)"\)} $text -> template values
  set values [split $values ","]
  if { $template == "scalar" } {
    return [lindex $values 0]
  }
  set pattern [string map [list @template@ $template] {lu_table_template\(@template@\) \{[^\}]*index_1\("([^"]+)"\)}]
  regexp $pattern $text -> slews
  set slews [split $slews ","]
  set slew [expr { min(max($slew, [lindex $slews 0]), [lindex $slews end]) }]
  for { set k 1 } { $k < [llength $slews] - 1 && [lindex $slews $k] < $slew } { incr k } {
  }
  set low_slew [lindex $slews [expr { $k - 1 }]]
  set high_slew [lindex $slews $k]
  set low_value [lindex $values [expr { $k - 1 }]]
  set high_value [lindex $values $k]
  return [expr { $low_value + ($high_value - $low_value) * ($slew - $low_slew) / ($high_slew - $low_slew) }]
}

# midway between the early and late arrival of the rising or falling edge at a pin, against the edge
proc clock_report_arrival { pin scene clock { edge rise } } {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if { $edge == "rise" } {
    set pattern "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)"
    set offset 0.0
  } else {
    set pattern "\\($clock v\\) r \\S+ f (\[-0-9.\]+):(\[-0-9.\]+)"
    set offset [expr { [get_property [get_clocks $clock] period] / 2.0 }]
  }
  if { ![regexp $pattern $text -> early late] } {
    return ""
  }
  return [expr { ($early + $late) / 2.0 - $offset }]
}

# Registers that a port reaches, or that reach a port, through buffers and at most three gates.
# The scan ports and controls, held in the functional mode, are left out, since they reach every
# flip-flop.
proc clock_report_port_registers { } {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [regexp {^(scan_|test_mode)} [$bterm getName]] } {
      continue
    }
    set input [expr { [$bterm getIoType] == "INPUT" }]
    set nets [list [list [$bterm getNet] 0]]
    while { [llength $nets] > 0 } {
      lassign [lindex $nets 0] net gates
      set nets [lrange $nets 1 end]
      if { $net == "NULL" || [$net getSigType] == "CLOCK" } {
        continue
      }
      foreach iterm [$net getITerms] {
        if { $input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if { [$master isBlock] } {
          continue
        }
        if { [$master isSequential] } {
          lappend found [string map {\\ {}} [$inst getName]]
          continue
        }
        set through [expr { [regexp {^(BUF|INV|HB)} [$master getName]] ? $gates : $gates + 1 }]
        if { $through > 3 } {
          continue
        }
        foreach other [$inst getITerms] {
          if { $input ? [$other isOutputSignal] : [$other isInputSignal] } {
            lappend nets [list [$other getNet] $through]
          }
        }
      }
    }
  }
  return [lsort -unique $found]
}

# the scenes of the functional mode, by the corners that the tile's views are given for
proc clock_scenes { tile_libs } {
  set scenes {}
  foreach scene [sta::scenes] {
    if { [dict exists $tile_libs [$scene name]] } {
      lappend scenes $scene
    }
  }
  return $scenes
}

# mean arrival of a clock's own registers at one scene, with their arrivals
proc clock_registers { clock scene } {
  set registers {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if { [get_property $inst is_macro] } {
      continue
    }
    set arrival [clock_report_arrival $pin $scene $clock]
    if { $arrival != "" } {
      dict set registers [get_full_name $inst] $arrival
    }
  }
  return $registers
}

proc clock_mean { registers } {
  set values [dict values $registers]
  return [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
}

# a tile's pin arrival and its view's shortest and longest clock tree latency
proc clock_tile { pin scene clock lib } {
  set arrival [clock_report_arrival $pin $scene $clock]
  set slew [get_property $pin slew_max_rise]
  return [list $arrival [clock_report_tile_latency $lib $clock min $slew] \
    [clock_report_tile_latency $lib $clock max $slew]]
}

# The views give no mean, so a tile's mean arrival is its pin's arrival plus the mean latency
# that the tile's own clock report gives for its registers at that corner.
proc clock_tile_mean { pin scene clock } {
  set report [dict get $::env(CLOCK_TILE_REPORTS) [$scene name]]
  set text [clock_file_text $report]
  if { ![regexp " $clock: \\d+ registers, latency \\S+ to \\S+ ps, mean (\\S+) ps" $text -> latency] } {
    error "no mean latency of $clock in $report"
  }
  return [expr { [clock_report_arrival $pin $scene $clock] + $latency }]
}

# The registers of a tile's own spine, clocked by the strip, face its flit pins, and the tile's
# flit budgets hold only while each of them stands within a window of the tile's mean at both
# corners. A tile is therefore balanced on clk to the middle of its own spine's arrivals, and
# on ring_clk to the strip's mean.
proc clock_spine_arrivals { registers tile } {
  set arrivals {}
  dict for {name arrival} $registers {
    if { [string match "u_spine_${tile}.*" [string map {\\ {}} $name]] } {
      lappend arrivals $arrival
    }
  }
  return $arrivals
}

proc clock_tile_references { clock scenes } {
  set references {}
  foreach scene $scenes {
    set registers [clock_registers $clock $scene]
    set mean [clock_mean $registers]
    foreach pin [get_pins u_tile_*/$clock] {
      regexp {u_tile_(\d+)/} [get_full_name $pin] -> tile
      set reference $mean
      if { $clock == "clk" } {
        set arrivals [clock_spine_arrivals $registers $tile]
        if { [llength $arrivals] == 0 } {
          error "no register of u_spine_$tile is clocked by clk"
        }
        set reference [expr { ([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0 }]
      }
      dict set references $tile [$scene name] $reference
    }
  }
  return $references
}

# a tile's offsets from its reference, by corner, less the offset aimed at
proc clock_tile_offsets { pin clock scenes references aim } {
  regexp {u_tile_(\d+)/} [get_full_name $pin] -> tile
  set offsets {}
  foreach scene $scenes {
    set corner [$scene name]
    dict set offsets $corner [expr { [clock_tile_mean $pin $scene $clock] - [dict get $references $tile $corner] - $aim }]
  }
  return $offsets
}

# Buffers ahead of a tile's clock pin bring an early tile to its reference plus the aim: one
# more is added only while it makes the worst offset over the corners smaller, and a late tile
# is left as it stands. Taking a late tile's clock from higher up the tree loaded the registers'
# branches there and spread them by 60 ps. The nets that each buffer touches are kept in
# clock_balance_touched for the estimate that follows it.
proc clock_balance_tiles { clock cell tile_libs aim estimate } {
  set block [ord::get_db_block]
  set scenes [clock_scenes $tile_libs]
  set references [clock_tile_references $clock $scenes]
  set step {}
  set added 0
  foreach pin [get_pins u_tile_*/$clock] {
    set name [get_full_name $pin]
    set tile [$block findInst [lindex [split $name /] 0]]
    set iterm [$tile findITerm $clock]
    for { set k 0 } { $k < 8 } { incr k } {
      set offsets [clock_tile_offsets $pin $clock $scenes $references $aim]
      set worst [tcl::mathfunc::max {*}[lmap value [dict values $offsets] { expr { abs($value) } }]]
      if { [llength $step] > 0 } {
        set predicted [tcl::mathfunc::max {*}[lmap {corner value} $offsets { expr { abs($value + [dict get $step $corner]) } }]]
        if { $predicted >= $worst } {
          break
        }
      } elseif { [tcl::mathfunc::max {*}[dict values $offsets]] >= 0 } {
        break
      }
      set pin_box [$iterm getBBox]
      set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2.0 / [$block getDbUnitsPerMicron] }]
      set y [expr { [[$tile getBBox] yMin] / double([$block getDbUnitsPerMicron]) - 1.0 }]
      lappend ::clock_balance_touched [$iterm getNet]
      insert_buffer -buffer_cell $cell -load_pins $pin -location [list $x $y] \
        -buffer_name "clock_balance_[string map {/ _} $name]_$k" -net_name "clock_balance_[string map {/ _} $name]_${k}_output"
      lappend ::clock_balance_touched [$iterm getNet]
      incr added
      eval $estimate
      if { [llength $step] == 0 } {
        set after [clock_tile_offsets $pin $clock $scenes $references $aim]
        foreach corner [dict keys $offsets] {
          dict set step $corner [expr { [dict get $after $corner] - [dict get $offsets $corner] }]
        }
      }
    }
  }
  utl::info FLW 913 "Clock balance $clock: $added buffers ahead of tile clock pins."
}

# Each spine register must stand within a window of its own tile's mean clock arrival, by corner.
set ::clock_spine_windows { slow 20 fast 15 }

# the earliest arrival of a rising or falling change at a pin, launched from clk
proc clock_report_early { pin scene } {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  set found {}
  foreach {all rise_early rise_late fall_early fall_late} [regexp -all -inline {\(clk \^\) r (\S+):(\S+) f (\S+):(\S+)} $text] {
    foreach value [list $rise_early $fall_early] {
      if { [string is double -strict $value] } {
        lappend found $value
      }
    }
  }
  if { [llength $found] == 0 } {
    return ""
  }
  return [tcl::mathfunc::min {*}$found]
}

# The tile's bond budgets rest on the shortest delay through the strip between each bond port
# and its tile pin at the fast corner: the input's port buffer and any hold cell beside it, and
# the output's port buffer. The shortest of each kind, against its floor.
proc clock_report_bond_delays { report scene floors } {
  set failures 0
  foreach {kind ports} [list input [get_ports bond_rx*] output [get_ports bond_tx*]] {
    set delays {}
    set unread 0
    foreach port $ports {
      set port_arrival [clock_report_early $port $scene]
      set pins {}
      set net [get_nets -of_objects $port]
      for { set depth 0 } { $depth < 6 && [llength $pins] == 0 } { incr depth } {
        set side [expr { $kind == "input" ? "input" : "output" }]
        set next {}
        foreach pin [get_pins -of_objects $net -filter "direction == $side"] {
          if { [get_property [get_property $pin instance] is_macro] } {
            lappend pins $pin
          } else {
            set other [expr { $kind == "input" ? "output" : "input" }]
            lappend next {*}[get_nets -of_objects [get_pins -of_objects [get_property $pin instance] -filter "direction == $other"]]
          }
        }
        set net $next
      }
      if { $port_arrival == "" || [llength $pins] != 1 } {
        incr unread
        continue
      }
      set pin_arrival [clock_report_early [lindex $pins 0] $scene]
      if { $pin_arrival == "" } {
        incr unread
        continue
      }
      lappend delays [expr { $kind == "input" ? $pin_arrival - $port_arrival : $port_arrival - $pin_arrival }]
    }
    set floor [dict get $floors $kind]
    if { [llength $delays] == 0 } {
      puts $report "  bond ${kind}s: no delay read"
      incr failures
      continue
    }
    set shortest [tcl::mathfunc::min {*}$delays]
    puts $report [format "  bond %ss: %d ports, shortest delay %.1f ps (floor %d), %d not read" \
      $kind [llength $delays] $shortest $floor $unread]
    if { $shortest < $floor || $unread > 0 } {
      incr failures
    }
  }
  return $failures
}

proc clock_report { out tile_libs } {
  # port registers within 5% of the fabric period of the mean, 44 ps at 888.8 ps and 40 at 800
  set port_bar [expr { int(0.05 * [get_property [get_clocks clk] period]) }]
  set limits [list clk [list skew 100 tile 20 port $port_bar] ring_clk { skew 100 tile 20 port 250 } spine $::clock_spine_windows]
  set report [open $out w]
  set failures 0
  set scenes [clock_scenes $tile_libs]
  set port_registers [clock_report_port_registers]

  foreach clock {clk ring_clk} {
    set skew_limit [dict get $limits $clock skew]
    set tile_limit [dict get $limits $clock tile]
    set port_limit [dict get $limits $clock port]
    foreach scene $scenes {
      set corner [$scene name]
      set registers [clock_registers $clock $scene]
      if { [dict size $registers] == 0 } {
        puts $report "$clock $corner: no register is clocked"
        incr failures
        continue
      }
      set values [dict values $registers]
      set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]

      # tiles, and on clk each tile's own spine registers against its mean
      set lib [dict get $tile_libs $corner]
      set worst_tile 0.0
      set worst_spine 0.0
      set tile_lines {}
      foreach pin [get_pins u_tile_*/$clock] {
        lassign [clock_tile $pin $scene $clock $lib] arrival shortest longest
        set tile_mean [clock_tile_mean $pin $scene $clock]
        set low [expr { min($low, $arrival + $shortest) }]
        set high [expr { max($high, $arrival + $longest) }]
        set offset [expr { $tile_mean - $mean }]
        set worst_tile [expr { max($worst_tile, abs($offset)) }]
        set line [format "  %-18s pin %7.1f  latency %5.1f to %5.1f  mean %7.1f  offset %+6.1f" \
          [get_full_name $pin] $arrival $shortest $longest $tile_mean $offset]
        if { $clock == "clk" } {
          regexp {u_tile_(\d+)/} [get_full_name $pin] -> tile
          set spine [lmap value [clock_spine_arrivals $registers $tile] { expr { $value - $tile_mean } }]
          if { [llength $spine] == 0 } {
            puts $report "$clock $corner: no register of u_spine_$tile is clocked"
            incr failures
            continue
          }
          set spine_low [tcl::mathfunc::min {*}$spine]
          set spine_high [tcl::mathfunc::max {*}$spine]
          set worst_spine [expr { max($worst_spine, abs($spine_low), abs($spine_high)) }]
          append line [format "  spine %+6.1f to %+6.1f" $spine_low $spine_high]
        }
        lappend tile_lines $line
      }

      # port registers
      set worst_port 0.0
      set worst_name ""
      set ports 0
      dict for {name arrival} $registers {
        if { [lsearch -sorted $port_registers [string map {\\ {}} $name]] < 0 } {
          continue
        }
        incr ports
        if { abs($arrival - $mean) > $worst_port } {
          set worst_port [expr { abs($arrival - $mean) }]
          set worst_name $name
        }
      }

      set skew [expr { $high - $low }]
      puts $report [format "%s at %s: %d registers, mean %.1f ps" $clock $corner [dict size $registers] $mean]
      puts $report [format "  skew across the strip %.1f ps (limit %d)" $skew $skew_limit]
      puts $report [format "  worst tile offset %.1f ps (limit %d)" $worst_tile $tile_limit]
      puts $report [format "  worst of %d port registers %.1f ps from the mean (limit %d), %s" \
        $ports $worst_port $port_limit $worst_name]
      set checks [list $skew $skew_limit $worst_tile $tile_limit $worst_port $port_limit]
      if { $clock == "clk" } {
        set spine_limit [dict get $limits spine $corner]
        puts $report [format "  worst spine register %.1f ps from its tile's mean (limit %d)" $worst_spine $spine_limit]
        lappend checks $worst_spine $spine_limit
      }
      puts $report [join $tile_lines "\n"]
      foreach {figure limit} $checks {
        if { $figure > $limit } {
          incr failures
        }
      }
    }
  }
  foreach scene $scenes {
    if { [$scene name] == "fast" } {
      puts $report "bond port delays at fast:"
      incr failures [clock_report_bond_delays $report $scene { input 15 output 10 }]
    }
  }
  puts $report "clock targets missed: $failures"
  close $report
  return $failures
}
