# Repair on the global routes' parasitics, in place of the flow's own step. That step padded
# ends that already met the hold margin, against coupling that sign-off does not count: 494 of
# its 695 cells went to such ends. Here hold repair pads only the ends under the margin, with
# the options that the layout tool takes for it (REPAIR_HOLD_ARGS, empty elsewhere).
global_route -start_incremental
estimate_parasitics -global_routing
repair_design_helper
detailed_placement
global_route -end_incremental

global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 {*}[env_var_or_empty LRF_GRT_SETUP_ARGS] -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}[env_var_or_empty REPAIR_HOLD_ARGS] -verbose
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
