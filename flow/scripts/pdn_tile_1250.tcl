source $::env(LRF_ROOT)/flow/scripts/pdn_tile.tcl

# At 800 ps the tile's worst drop under the virus lay where the M5 pairs stand 5.4 um apart,
# west of x = 57 um and east of x = 165 um, in every band: the north rows' bond registers and the
# middle band's clock leaves and slew buffers, up to 3.40 mV or 4.25 mV at 1.25 times the power.
# M5 pairs halfway between the others there make the pitch 2.7 um over the whole tile.
add_pdn_stripe -grid {tile} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {3.0} -number_of_straps {10}
add_pdn_stripe -grid {tile} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {170.4} -number_of_straps {11}
