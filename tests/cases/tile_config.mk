export DESIGN_NAME = lrf_tile
export PLATFORM = asap7
export DIE_AREA = 0 0 8.64 2.16
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export SCAN_CHAINS = 8
