foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
set failures {}

# constraints: every name matches something
sta::redirect_string_begin
read_sdc $::env(LRF_SDC)
set messages [sta::redirect_string_end]
foreach line [split $messages "\n"] {
  if { [string match "*not found*" $line] || [string match "*matches nothing*" $line] } {
    lappend failures "constraint matches nothing: $line"
  }
}

# every endpoint constrained, every clock pin clocked
sta::redirect_string_begin
set clean [check_setup -verbose -unconstrained_endpoints -no_clock]
set messages [sta::redirect_string_end]
if { !$clean } {
  lappend failures "constraints leave gaps: [string trim $messages]"
}

# legal placement
if { [catch { check_placement -verbose } result] } {
  lappend failures "illegal placement: $result"
} elseif { $result != "" && $result != 0 } {
  lappend failures "illegal placement: $result violations"
}

# every supply pin on its net, and each net's shapes joined
set block [ord::get_db_block]
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { ($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL" } {
      incr open
    }
  }
}
if { $open > 0 } {
  lappend failures "unconnected supply pins: $open"
}
foreach net {VDD VSS} {
  sta::redirect_string_begin
  set result [catch { check_power_grid -net $net } message]
  set messages [sta::redirect_string_end]
  if { $result || ![string match "*are connected*" $messages] } {
    lappend failures "supply net $net: [string trim "$messages $message"]"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
puts "checks of [file tail $::env(CHECK_DB)]: [llength $failures] failed"
exit [expr { [llength $failures] > 0 }]
