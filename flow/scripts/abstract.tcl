set corner $::env(ABSTRACT_CORNER)
set out $::env(LRF_OUT)

foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_DB)

# The routed tile is timed on its tree and its extracted parasitics, the placed one on estimates.
if { [info exists ::env(ABSTRACT_SPEF)] } {
  set ::clock_tree_built 1
}
read_sdc $::env(ABSTRACT_SDC)
source $::env(ABSTRACT_RC)
if { [info exists ::env(ABSTRACT_SPEF)] } {
  read_spef $::env(ABSTRACT_SPEF)
} else {
  estimate_parasitics -placement
}

# The model carries the tree's own delay, not the source latency of the constraints.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name lrf_tile_$corner -cell_name lrf_tile $out/lrf_tile_$corner.lib

if { $corner == "SS" } {
  write_abstract_lef -bloat_occupied_layers $out/lrf_tile.lef
}
