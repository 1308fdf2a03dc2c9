foreach lef $::env(OWN_LEFS) {
  read_lef $lef
}
foreach lib $::env(OWN_LIBS) {
  read_liberty $lib
}

# both levels' netlists, the tiles as their own gates
foreach netlist $::env(OWN_NETLISTS) {
  read_verilog $netlist
}
link_design -hier $::env(OWN_TOP)

# Each tile's parasitics go under its instance path, then come the top's own. A level given
# "none" is timed without wires.
set tiles {}
if { $::env(OWN_BLOCK_PATTERN) != "" } {
  foreach cell [get_cells -quiet $::env(OWN_BLOCK_PATTERN)] {
    if { [string first / [get_full_name $cell]] < 0 } {
      lappend tiles $cell
    }
  }
  if { [llength $tiles] == 0 } {
    puts "FAIL  no instance matches $::env(OWN_BLOCK_PATTERN)"
    exit 1
  }
  if { $::env(OWN_BLOCK_SPEF) != "none" } {
    foreach tile $tiles {
      read_spef -path [get_full_name $tile] $::env(OWN_BLOCK_SPEF)
    }
  }
}
if { $::env(OWN_TOP_SPEF) != "none" } {
  read_spef $::env(OWN_TOP_SPEF)
}

# A built tree makes the constraints propagate every clock.
set ::clock_tree_built $::env(OWN_TREE)
read_sdc $::env(OWN_SDC)
