read_db $::env(HANDOFF_DB)

# taps, fill and decap cells have no logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST COVER} } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
set logic 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] ni $physical } {
    incr logic
  }
}
puts "netlist of $logic instances in $::env(HANDOFF_NETLIST)"

if { [info exists ::env(HANDOFF_LEF)] } {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}
