# Hold repair in scan shift mode, at the fast corner alone
#
# The tree step repairs with the functional SDC only. In shift mode every
# tree runs on clk_scan, so paths between registers of different trees and the
# scan inputs are timed as paths of one clock. Make runs this after the tree
# step with CORNERS=fast, MARKHOR_MODE=shift and the databases in
# MARKHOR_HOLD_IN and MARKHOR_HOLD_OUT. The shift SDC has no tight setup path
# to hold the repair back, so every miss it sees turns into delay on
# functional paths: a first version, with the platform's clock wire estimate,
# saw 198 misses down to -23.8 ps and put 508 ps of hold buffers into the
# state loop. With the tree step's estimate there were 10, at -2.7 ps.
source $::env(SCRIPTS_DIR)/load.tcl
# Port budgets in the shift SDC count from the tree's mean arrival.
set ::clock_tree_built 1
load_design $::env(MARKHOR_HOLD_IN) markhor_$::env(MARKHOR_MODE).sdc
set_propagated_clock [all_clocks]
# the tree step's clock wire estimate
set_wire_rc -clock -layer M5
estimate_parasitics -placement

proc markhor_hold_summary {label} {
  puts "markhor hold $::env(MARKHOR_MODE) $label"
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_worst_slack -max -digits 1
}
markhor_hold_summary before
report_checks -path_delay min -group_path_count 3 -format end

# The HB delay cells serve hold here as in the tree step.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
# as in the tree step: no HB1xp67 left driving a slow net
set_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_*}]
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
markhor_hold_summary after
report_checks -path_delay min -group_path_count 3 -format end

orfs_write_db $::env(RESULTS_DIR)/$::env(MARKHOR_HOLD_OUT)
