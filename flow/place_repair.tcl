# Setup repair on the placed design, then the checks

# setup repair
# Timing-driven placement leaves the deep paths of the hop pipeline about
# 120 ps short at SS, so they are repaired here rather than only after the tree.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
optimize_mirroring
estimate_parasitics -placement
report_worst_slack -max
report_tns

# checks
source $::env(FLOW_DIR)/place_checks.tcl
