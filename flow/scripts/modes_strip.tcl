# Both modes are timed at both corners, so that repair meets hold in scan shift as well, where
# both clocks come from one tester source and the resets are inputs timed from the tester. The
# port budgets count from the mean clock arrival on the built tree.
set ::clock_tree_built 1
read_sdc -mode func $::env(LRF_SDC)
read_sdc -mode shift $::env(LRF_SHIFT_SDC)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode func
