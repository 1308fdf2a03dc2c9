# The constraints name the lockup latches, which exist only once the chains are stitched after
# global placement, and the flow carries the constraints as read at the floorplan.
read_sdc $::env(LRF_SDC)
