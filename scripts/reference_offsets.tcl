proc fail { message } {
  puts "FAIL  $message"
  exit 1
}

set corners $::env(REFERENCE_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(REFERENCE_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(REFERENCE_DB)

# The kit extracts at one process corner, so one file serves every corner. The parasitics come
# before the constraints, which measure the mean arrival as they are read.
foreach corner $corners {
  read_spef -corner $corner $::env(REFERENCE_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(REFERENCE_SDC)

# With every corner loaded, the constraints' helper names the register that the hand-off
# constraints name, the one nearest the mean at all corners together.
if { [llength $corners] > 1 } {
  foreach { clock register } $::env(REFERENCE_REGISTERS) {
    if { [catch { at_mean_arrival $clock } words] } {
      fail "no reference register of $clock: $words"
    }
    set chosen [get_full_name [lindex $words end]]
    set same [expr { [string first "$register/" $chosen] == 0 ? "the given register" : "not $register" }]
    puts "handoff $clock at $corners: $chosen, $same"
  }
  exit 0
}

# Each register's arrival is taken midway between its early and late arrival, over the
# registers that the helper counts, so that their mean must be the helper's own.
foreach { clock register } $::env(REFERENCE_REGISTERS) {
  if { [catch { mean_clock_arrival $clock } mean] } {
    fail "no mean arrival of $clock: $mean"
  }
  if { [catch { at_mean_arrival $clock } words] } {
    fail "no reference register of $clock: $words"
  }
  set chosen [get_full_name [lindex $words end]]
  set arrivals {}
  set owners {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if { [get_property $cell is_macro] } {
      continue
    }
    if { [llength [get_pins -quiet -of_objects $cell -filter "direction == output && is_clock"]] } {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    dict set arrivals [get_full_name $pin] [expr { ($early + $late) / 2.0 }]
    dict set owners [get_full_name $cell] [get_full_name $pin]
  }
  if { ![dict size $arrivals] } {
    fail "$clock reaches no register"
  }
  set own [expr { [tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals] }]
  if { abs($own - $mean) > 0.001 } {
    fail [format "%s: mean arrival %.4f ps over %d registers, not the helper's %.4f ps" \
      $clock $own [dict size $arrivals] $mean]
  }

  set nearest ""
  dict for { name time } $arrivals {
    if { $nearest == "" || abs($time - $mean) < abs([dict get $arrivals $nearest] - $mean) } {
      set nearest $name
    }
  }
  if { ![dict exists $arrivals $chosen] ||
       abs([dict get $arrivals $chosen] - $mean) > abs([dict get $arrivals $nearest] - $mean) + 0.001 } {
    fail "$clock: the helper names $chosen, which is not nearest the mean"
  }
  if { ![dict exists $owners $register] } {
    fail "$register is no register of $clock"
  }
  set pin [dict get $owners $register]
  puts [format "reference %s %s: %d registers, mean %.3f ps, %s %+.3f ps, nearest %s %+.3f ps" \
    $corners $clock [dict size $arrivals] $mean $pin [expr { [dict get $arrivals $pin] - $mean }] \
    $chosen [expr { [dict get $arrivals $chosen] - $mean }]]
}
