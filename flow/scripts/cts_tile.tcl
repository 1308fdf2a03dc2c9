source $::env(LRF_ROOT)/flow/scripts/scan_order_tile.tcl
source $::env(LRF_ROOT)/flow/scripts/modes_tile.tcl

# Hold padding on the scan shift paths and the bond input paths took about 3,400 buffers, which
# raised the core's utilization by 2.4 points. The kit's delay cells pad the same delay with
# about a third of the cells; the flow bars them with the other small cells.
unset_dont_use [get_lib_cells {HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]

# setup and hold in both modes at both corners
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
