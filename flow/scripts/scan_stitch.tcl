set block [ord::get_db_block]
set db [ord::get_db]
set scan_vt $::env(SCAN_FLOP_VT)
set chains $::env(SCAN_CHAINS)
set first_port $::env(SCAN_FIRST_PORT)
set head_clock $::env(SCAN_HEAD_CLOCK)
set lockup_master [$db findMaster DLLx1_ASAP7_75t_$scan_vt]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_$scan_vt]

proc net_of { iterm name } {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# Follows a clock pin back through buffers, inverters and clock gates to its port.
proc clock_root { iterm } {
  set net [$iterm getNet]
  while { $net != "NULL" } {
    set bterms [$net getBTerms]
    if { [llength $bterms] > 0 } {
      return [[lindex $bterms 0] getName]
    }
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|HB|INV|CKINV)} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return "logic:[$inst getName]"
    }
  }
  return "none"
}

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# a place in the core beside a port's pin
proc beside_port { name } {
  set block [ord::get_db_block]
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr { max([$core xMin], min([$core xMax] - 2000, ([$box xMin] + [$box xMax]) / 2)) }]
  set y [expr { max([$core yMin], min([$core yMax] - 300, ([$box yMin] + [$box yMax]) / 2)) }]
  return [list $x $y]
}

proc add_cell { master name near } {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation {*}$near
  $inst setPlacementStatus PLACED
  return $inst
}

# the scan port's own net, freed of the constant that the RTL drives until stitching
proc port_net { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if { $net != "NULL" } {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set inst [$iterm getInst]
        $iterm disconnect
        if { [string match TIE* [[$inst getMaster] getName]] } {
          set used 0
          foreach other [$inst getITerms] {
            if { [$other isOutputSignal] && [$other getNet] != "NULL" } {
              set used 1
            }
          }
          if { !$used } {
            odb::dbInst_destroy $inst
          }
        }
      }
    }
    if { [llength [$net getBTerms]] > 1 || [llength [$net getITerms]] > 0 } {
      $bterm disconnect
      set net "NULL"
    }
  }
  if { $net == "NULL" } {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block $name]
    } else {
      set net [odb::dbNet_create $block "${name}_port"]
    }
    $bterm connect $net
  }
  return $net
}

# flops by clock
set head {}
set body {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  lassign [center $inst] x y
  if { $root == $head_clock } {
    lappend head [list $inst $x $y]
  } elseif { $root == "clk" } {
    lappend body [list $inst $x $y]
  } else {
    utl::error FLW 903 "Scan flop [$inst getName] is clocked from $root."
  }
}

# equal chains in horizontal stripes, chain 0 at the north, the head clock's flops first in the last
set total [expr { [llength $head] + [llength $body] }]
set length [expr { ($total + $chains - 1) / $chains }]
set body [lsort -real -decreasing -index 2 $body]
set order {}
for { set k 0 } { $k < $chains } { incr k } {
  set start [expr { $k * $length }]
  if { $k < $chains - 1 } {
    set stripe [lrange $body $start [expr { $start + $length - 1 }]]
    lappend order [lsort -real -index 1 $stripe]
  } else {
    set stripe [lrange $body $start end]
    lappend order [concat [lsort -real -index 1 $head] [lsort -real -index 1 $stripe]]
  }
}

# stitch, with a lockup latch at each change of clock and at each scan output
set latches 0
for { set k 0 } { $k < $chains } { incr k } {
  set port [expr { $first_port + $k }]
  set chain [lindex $order $k]
  set first [lindex [lindex $chain 0] 0]
  set input [port_net "scan_in\[$port\]"]
  set buffer [add_cell $buffer_master "scan_in_buffer_$port" [beside_port "scan_in\[$port\]"]]
  [$buffer findITerm A] connect $input
  set previous [odb::dbNet_create $block "scan_in_buffered_$port"]
  [$buffer findITerm Y] connect $previous
  set previous_clock ""
  set previous_root ""
  set previous_place ""
  foreach entry $chain {
    lassign $entry inst x y
    set clock [[$inst findITerm CLK] getNet]
    set root [clock_root [$inst findITerm CLK]]
    if { $previous_root != "" && $root != $previous_root } {
      set latch [add_cell $lockup_master "scan_lockup_${port}_clock" $previous_place]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect $previous_clock
      set previous [odb::dbNet_create $block "scan_lockup_${port}_clock_q"]
      [$latch findITerm Q] connect $previous
      incr latches
    }
    [$inst findITerm SI] connect $previous
    set previous [net_of [$inst findITerm QN] "[$inst getName]_scan_qn"]
    set previous_clock $clock
    set previous_root $root
    set previous_place [list $x $y]
  }
  set latch [add_cell $lockup_master "scan_lockup_${port}_out" $previous_place]
  [$latch findITerm D] connect $previous
  [$latch findITerm CLK] connect $previous_clock
  set latched [odb::dbNet_create $block "scan_lockup_${port}_out_q"]
  [$latch findITerm Q] connect $latched
  set buffer [add_cell $buffer_master "scan_out_buffer_$port" [beside_port "scan_out\[$port\]"]]
  [$buffer findITerm A] connect $latched
  [$buffer findITerm Y] connect [port_net "scan_out\[$port\]"]
  incr latches
  utl::info FLW 904 "Scan chain $port: [llength $chain] flops, from [$first getName] west to east."
}
utl::info FLW 905 "Scan: $total flops in $chains chains, [llength $head] on $head_clock, $latches lockup latches."

# the new latches and buffers onto the supply
global_connect
