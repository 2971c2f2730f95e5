# Useful skew on clk_core, sourced by clock.tcl once the tree is balanced and
# the SDC read again, ahead of timing repair.
#
# The state loop's C4 forwarding compare (departure_c6 to base_start_c5) is a
# carry chain of about 0.9 ns at SS. On route_3 it missed setup by 20.4 ps at
# 18 endpoints, with its capture registers clocked 48 ps before the launching
# ones, while the paths out of those capture registers had 45 ps or more to
# spare; the change on the routed database can swap cells only. Here a
# clk_core register that misses setup at the slow corner gets its clock later
# by a BUFx2 (22 ps with one load at SS, up to 45 ps with a leaf's worth of
# registers), one buffer for the chosen registers of each leaf net. A
# register is a candidate when its setup slack at SS on placement estimates is
# under markhor_skew_setup_margin: the state loop came out 40 to 60 ps worse
# after routing than on these estimates (route_4), and there the tree step's
# search, which took only misses, found none of its registers.
# A candidate is chosen when
#   - the worst path out of the register, over every path group, keeps at
#     least markhor_skew_out_margin ps after the delay, and
#   - the register then still reaches no later than the latest clk_core
#     register, so that neither insertion nor skew grows.
# Hold repair follows in flow/hold.tcl. ORFS sources the hooks inside a
# procedure, so the settings are global variables.

set ::markhor_skew_delay 45.0
set ::markhor_skew_out_margin 15.0
set ::markhor_skew_limit 96
set ::markhor_skew_setup_margin 50.0

proc markhor_useful_skew {} {
  global markhor_skew_delay markhor_skew_out_margin markhor_skew_limit markhor_skew_setup_margin
  set block [ord::get_db_block]

  # slow-corner latency of each clk_core register clock pin, in ps
  set arrival {}
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $latencies clk_core]} {
    error "useful skew: no clk_core register latencies"
  }
  dict for {pin corners} [dict get $latencies clk_core] {
    if {![dict exists $corners slow]} continue
    dict set arrival [sta::get_full_name $pin] [sta::time_sta_ui [dict get $corners slow]]
  }
  if {![dict size $arrival]} {
    error "useful skew: no slow-corner clk_core latencies"
  }
  set latest [tcl::mathfunc::max {*}[dict values $arrival]]

  # Path ends do not outlive the next path search, so their figures are read
  # first.
  set misses {}
  foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count 2000 \
                 -endpoint_path_count 1 -slack_max $markhor_skew_setup_margin] {
    if {[get_full_name [get_property $end endpoint_clock]] ne "clk_core"} continue
    set name [get_full_name [get_cells -of_objects [get_property $end endpoint]]]
    if {![dict exists $arrival "$name/CLK"] || [dict exists $misses $name]} continue
    dict set misses $name [get_property $end slack]
  }
  set chosen {}
  dict for {name slack} $misses {
    # The state loop's skew is set on purpose in clock.tcl. Delaying a
    # launching departure_c6 register here (r6g) cost the loop 20 ps after
    # global routing, where the loop loses 40 ps against these estimates.
    set in_loop 0
    foreach pattern [concat $::env(MARKHOR_LOOP_LAUNCH) $::env(MARKHOR_LOOP_CAPTURE)] {
      if {[string match $pattern $name]} { set in_loop 1 }
    }
    if {$in_loop} continue
    set time [dict get $arrival "$name/CLK"]
    if {$time + $markhor_skew_delay > $latest} continue
    # one path for each path group: the worst of them counts
    set out_slack 1e6
    foreach out [find_timing_paths -path_delay max -scenes slow -from [get_cells $name] \
                   -group_path_count 1 -endpoint_path_count 1] {
      set out_slack [expr {min($out_slack, [get_property $out slack])}]
    }
    if {$out_slack - $markhor_skew_delay < $markhor_skew_out_margin} continue
    dict set chosen $name [list $slack $out_slack $time]
    if {[dict size $chosen] >= $markhor_skew_limit} break
  }

  # one BUFx2 for the chosen registers of each leaf net
  set leaves {}
  dict for {name figures} $chosen {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    set iterm [$inst findITerm CLK]
    dict lappend leaves [$iterm getNet] $iterm
    lassign $figures slack out_slack time
    puts [format "markhor useful skew: %s setup %.1f ps, out %.1f ps, clock %.1f ps of %.1f" \
      $name $slack $out_slack $time $latest]
  }
  set step 0
  dict for {net iterms} $leaves {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $iterms]
    add_buffer BUFx2_ASAP7_75t_L markhor_useful_skew_$step $net $iterms \
      [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    incr step
  }
  puts "markhor useful skew: [dict size $misses] registers under $markhor_skew_setup_margin ps of setup slack at SS, [dict size $chosen] delayed by $step buffers"
  return $step
}
