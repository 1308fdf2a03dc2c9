source $::env(LRF_ROOT)/flow/scripts/scan_order_tile.tcl
source $::env(LRF_ROOT)/flow/scripts/modes_tile.tcl

# setup and hold in both modes at both corners
estimate_parasitics -placement
repair_timing_helper {*}[env_var_or_empty LRF_CTS_SETUP_ARGS]
detailed_placement
check_placement -verbose
