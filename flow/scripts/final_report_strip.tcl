# the clock targets on the extracted parasitics
source $::env(LRF_ROOT)/flow/scripts/clock_strip.tcl
clock_report $::env(LRF_OUT)/clock_final.rpt $::env(CLOCK_REPORT_LIBS)
