# Global routing repairs setup alone (PRE_GLOBAL_ROUTE_TCL)
#
# The stock step runs repair_timing_helper for setup and hold with both
# corners loaded. There a divided clock gets the slow corner's latency up to
# its divider at the fast corner too, so hold repair mends misses that the
# sign-off, one corner at a time, does not see: route_4 put 12 hold buffers
# (hold17369 to hold17380) on the way into base_start_c5, where the real hold
# slack at FF was 111 ps and setup at SS missed by 38.6 ps. The helper is
# redefined here to pass -setup. Hold is repaired after the tree
# (flow/hold.tcl) and again on global routing's parasitics (flow/grt_eco.tcl),
# at the endpoints that a single-corner probe lists.
if {[info procs ::markhor_repair_timing_both] eq ""} {
  rename ::repair_timing_helper ::markhor_repair_timing_both
}
proc ::repair_timing_helper {args} {
  puts "markhor global route: setup repair only"
  ::markhor_repair_timing_both -setup {*}$args
}

# an incremental route that ends over capacity routes the block again
source $::env(FLOW_DIR)/grt_overflow.tcl
