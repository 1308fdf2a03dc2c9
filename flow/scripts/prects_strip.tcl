# The tree builder sets each tile's clock pin by the view's clock tree latency, and the tiles
# came out as much as 30 ps after the strip's mean, which only moving registers could mend.
# Here it sees that latency longer by CLOCK_TILE_GUARD (25% unless set), so that every tile's pin
# comes early, and buffers ahead of the pins bring each tile to the mean after routing. The later
# stages read the views as they are.
set ::clock_tile_guard [expr { [info exists ::env(CLOCK_TILE_GUARD)] ? $::env(CLOCK_TILE_GUARD) : 1.25 }]
proc clock_guard_values { values } {
  return "values(\"[join [lmap value [split $values ,] { format %.3f [expr { $value * $::clock_tile_guard }] }] ,]\")"
}

foreach {corner lib} $::env(CLOCK_REPORT_LIBS) {
  set channel [open $lib]
  set text [read $channel]
  close $channel
  set guarded ""
  set start 0
  while { [regexp -start $start -indices {timing_type : (min|max)_clock_tree_path;} $text found] } {
    set end [string first "\n      \}" $text [lindex $found 1]]
    set block [string range $text [lindex $found 0] $end]
    set values [regsub -all {values\("([^"]+)"\)} $block {[clock_guard_values {\1}]}]
    append guarded [string range $text $start [expr { [lindex $found 0] - 1 }]] [subst -novariables $values]
    set start [expr { $end + 1 }]
  }
  append guarded [string range $text $start end]
  set out [open $::env(RESULTS_DIR)/lrf_tile_${corner}_tree.lib w]
  puts -nonewline $out $guarded
  close $out
  read_liberty -corner $corner $::env(RESULTS_DIR)/lrf_tile_${corner}_tree.lib
}

source $::env(LRF_ROOT)/flow/scripts/clock_trunk_strip.tcl
