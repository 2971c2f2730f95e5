# Hold repair after the tree step
#
# The tree step (flow/clock.tcl) repairs setup alone. Make runs this four
# times:
#   CORNERS=slow, then fast, MARKHOR_HOLD_PROBE=1   list the hold misses that
#                                            each corner alone sees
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
# to its divider at the fast corner too. On route_5 the functional session
# started from 4,177 endpoints under the margin, down to -153 ps at the clk_qtr
# memories' ce_in, and put 2,562 hold buffers into the block before it gave up
# with RSZ-0064 (its closing line counts only the last pass); the sign-off,
# one corner at a time, saw none of those misses. The functional session
# therefore repairs only the endpoints that one of the single-corner probes
# lists, and every other endpoint is cut from hold analysis there. A session
# at each corner alone was tried on route_5 too: the fast-corner session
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

# single-corner probe
if {[info exists ::env(MARKHOR_HOLD_PROBE)] && $::env(MARKHOR_HOLD_PROBE)} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $::env(HOLD_SLACK_MARGIN)] {
    lappend ends [list [get_full_name [$path_end pin]] [format %.1f [get_property $path_end slack]]]
  }
  set file [open $::env(RESULTS_DIR)/4_2_hold_ends_$::env(CORNERS).txt w]
  puts $file [join $ends \n]
  close $file
  puts "markhor hold probe $::env(CORNERS): [llength $ends] endpoints under $::env(HOLD_SLACK_MARGIN) ps"
  exit
}

# endpoints that no single corner sees under the margin
if {$::env(MARKHOR_MODE) eq "func"} {
  set listed {}
  foreach corner {slow fast} {
    set file [open $::env(RESULTS_DIR)/4_2_hold_ends_$corner.txt]
    foreach line [split [string trim [read $file]] \n] {
      if {$line ne ""} { dict set listed [lindex $line 0] 1 }
    }
    close $file
  }
  set cut {}
  foreach pin [sta::endpoints] {
    if {![dict exists $listed [get_full_name $pin]]} { lappend cut $pin }
  }
  set_false_path -hold -to $cut
  puts "markhor hold: [dict size $listed] endpoints listed by the probes, [llength $cut] cut from hold analysis"
}

proc markhor_hold_summary {label} {
  puts "markhor hold $::env(MARKHOR_MODE) $::env(CORNERS) $label"
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
}
markhor_hold_summary before
report_checks -path_delay min -group_path_count 3 -format end

# The flow's dont-use list is applied first. ORFS sets it only in its own
# steps, and on route_5 hold repair here used HB4xp67, which the list bars.
set_dont_use $::env(DONT_USE_CELLS)

# The HB delay cells serve hold here, as they otherwise string BUFx2 cells in
# front of every memory input for their 50 ps of hold.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_*}]

# Scan inputs are repaired to a margin of their own (flow/config.mk), and then
# cut, so that the other endpoints get the flow's margin. The summary after
# repair leaves them out.
set scan_inputs [concat [get_pins -quiet */SI] [get_pins -quiet scan_lockup_*/D]]
repair_timing -hold -hold_margin $::env(MARKHOR_HOLD_MARGIN_SCAN) -verbose
markhor_hold_summary "scan inputs at $::env(MARKHOR_HOLD_MARGIN_SCAN) ps"
set_false_path -hold -to $scan_inputs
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

# hold cells in the database
set hold_count 0
set hold_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr hold_count
  set master [$inst getMaster]
  set hold_area [expr {$hold_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
puts [format "markhor hold cells: %d, %.1f um2" $hold_count $hold_area]
report_checks -path_delay min -group_path_count 3 -format end

orfs_write_db $::env(RESULTS_DIR)/$::env(MARKHOR_HOLD_OUT)
