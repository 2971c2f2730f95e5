# Hold repair after the tree step
#
# The tree step (flow/clock.tcl) repairs setup alone. Make runs this twice:
#   CORNERS="slow fast" MARKHOR_MODE=func   hold at both corners, with setup
#                                            at SS in view
#   CORNERS=fast MARKHOR_MODE=shift          hold at FF in scan shift, where
#                                            every tree runs on clk_scan and
#                                            paths between trees and the scan
#                                            inputs are timed as paths of one
#                                            clock
# with the databases in MARKHOR_HOLD_IN and MARKHOR_HOLD_OUT.
#
# With both corners loaded, a divided clock gets the slow corner's latency up
# to its divider at the fast corner too, so the functional session also mends
# some hold misses that the sign-off, one corner at a time, does not see. A
# session at each corner alone was tried on route_5: the fast-corner session
# cannot see setup at SS, and its 2,377 hold buffers took setup at SS from
# -13.6 to -105.8 ps, although the nets within 15 ps of a miss were held.
#
# The shift SDC has no tight setup path to hold the repair back: a first
# version, with the platform's clock wire estimate, saw 198 misses down to
# -23.8 ps and put 508 ps of hold buffers into the state loop. With the tree
# step's estimate there were 10, at -2.7 ps.
source $::env(SCRIPTS_DIR)/load.tcl
# Port budgets count from the tree's mean arrival.
set ::clock_tree_built 1
load_design $::env(MARKHOR_HOLD_IN) markhor_$::env(MARKHOR_MODE).sdc
set_propagated_clock [all_clocks]
# As in the tree step, scan_en stays free in functional mode, so that the
# shift paths get hold repair at both corners.
if {$::env(MARKHOR_MODE) eq "func"} {
  unset_case_analysis [get_ports scan_en]
}
# the tree step's clock wire estimate
set_wire_rc -clock -layer M5
estimate_parasitics -placement

proc markhor_hold_summary {label} {
  puts "markhor hold $::env(MARKHOR_MODE) $::env(CORNERS) $label"
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
}
markhor_hold_summary before
report_checks -path_delay min -group_path_count 3 -format end

# The HB delay cells serve hold here, as they otherwise string BUFx2 cells in
# front of every memory input for their 50 ps of hold.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
# Hold repair hangs the weak HB1xp67 on nets with several loads, and two of
# them left 10 pins at up to 0.334 ns of slew at SS on route_3 (limit 0.32).
# With the HB cells barred again, repair_design buffers such nets.
set_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_*}]
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
markhor_hold_summary after
report_checks -path_delay min -group_path_count 3 -format end

orfs_write_db $::env(RESULTS_DIR)/$::env(MARKHOR_HOLD_OUT)
