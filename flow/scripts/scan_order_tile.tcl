# Stitched by location before the tree, neighbours in a chain hang on different leaves of the
# clock tree, and each such shift path takes hold buffers. Once the tree stands, each chain is
# stitched again within its own flip-flops: the flip-flops of one leaf follow each other, and
# the leaves follow from west to east.
set block [ord::get_db_block]

proc scan_next { net } {
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if { ($pin == "SI" && [string match SDFH* $master]) || ($pin == "D" && [string match DLL* $master]) } {
      return $iterm
    }
    if { [regexp {^BUF} $master] } {
      set found [scan_next [[$inst findITerm Y] getNet]]
      if { $found != "NULL" } {
        return $found
      }
    }
  }
  return "NULL"
}

proc leaf_of { inst } {
  return [[[$inst findITerm CLK] getNet] getName]
}

set moved 0
for { set k 0 } { $k < $::env(SCAN_CHAINS) } { incr k } {
  set port [expr { $::env(SCAN_FIRST_PORT) + $k }]

  # the chain as stitched, in segments of one clock between lockup latches
  set head [$block findNet "scan_in_buffered_$port"]
  set segments {}
  set segment {}
  set ends {}
  set iterm [scan_next $head]
  while { $iterm != "NULL" } {
    set inst [$iterm getInst]
    if { [string match DLL* [[$inst getMaster] getName]] } {
      lappend segments $segment
      lappend ends $inst
      set segment {}
      if { [string match "*_out" [$inst getName]] } {
        break
      }
      set iterm [scan_next [[$inst findITerm Q] getNet]]
      continue
    }
    lappend segment $inst
    set iterm [scan_next [[$inst findITerm QN] getNet]]
  }

  # each segment again, leaf by leaf
  set start $head
  foreach segment $segments end $ends {
    set leaves [dict create]
    foreach inst $segment {
      set box [$inst getBBox]
      dict lappend leaves [leaf_of $inst] [list $inst [expr { [$box xMin] + [$box xMax] }]]
    }
    set groups {}
    dict for {leaf members} $leaves {
      set members [lsort -integer -index 1 $members]
      set sum 0
      foreach member $members {
        incr sum [lindex $member 1]
      }
      lappend groups [list [expr { $sum / [llength $members] }] $members]
    }
    set previous $start
    foreach group [lsort -integer -index 0 $groups] {
      foreach member [lindex $group 1] {
        set inst [lindex $member 0]
        set input [$inst findITerm SI]
        if { [$input getNet] != $previous } {
          $input disconnect
          $input connect $previous
          incr moved
        }
        set previous [[$inst findITerm QN] getNet]
      }
    }
    set input [$end findITerm D]
    if { [$input getNet] != $previous } {
      $input disconnect
      $input connect $previous
    }
    set start [[$end findITerm Q] getNet]
  }
  utl::info FLW 908 "Scan chain $port: [llength [concat {*}$segments]] flops in [llength $segments] segments stitched again by clock leaf."
}
utl::info FLW 909 "Scan: $moved scan inputs moved to a new neighbour."
