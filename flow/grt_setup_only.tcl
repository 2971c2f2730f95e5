# Global routing repairs setup alone (PRE_GLOBAL_ROUTE_TCL)
#
# The stock step runs repair_timing_helper for setup and hold with both
# corners loaded. There a divided clock gets the slow corner's latency up to
# its divider at the fast corner too, so hold repair mends misses that the
# sign-off, one corner at a time, does not see: route_4 put 12 hold buffers
# (hold17369 to hold17380) on the way into base_start_c5, where the real hold
# slack at FF was 111 ps and setup at SS missed by 38.6 ps. The helper is
# redefined here to pass -setup. Hold was repaired one corner at a time after
# the tree (flow/hold.tcl); what routing takes from it is repaired on the
# routed database (flow/eco_fix.tcl).
if {[info procs ::markhor_repair_timing_both] eq ""} {
  rename ::repair_timing_helper ::markhor_repair_timing_both
}
proc ::repair_timing_helper {args} {
  puts "markhor global route: setup repair only"
  ::markhor_repair_timing_both -setup {*}$args
}
