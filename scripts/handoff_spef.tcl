foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
source $::env(HANDOFF_RC)

# The kit's extraction rules hold one process corner, so every corner's file carries the same
# wires; each is still extracted in a session of its own, as the other timing views are.
define_process_corner -ext_model_index 0 $::env(HANDOFF_CORNER)
extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
write_spef $::env(HANDOFF_SPEF)
puts "parasitics of [llength [get_nets *]] nets at $::env(HANDOFF_CORNER) in $::env(HANDOFF_SPEF)"
