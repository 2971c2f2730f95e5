# Clock delays and hold repair on global routing's parasitics
#
# Make runs this after global routing, once for each MARKHOR_GRT_STEP:
#   room    CORNERS=fast         hold slack into and out of every register
#   skew    CORNERS=slow         clk_core registers that miss setup at SS get
#                                their clock later by one or two BUFx2, or
#                                the registers that launch into them earlier
#   probe   CORNERS=slow, fast   the hold misses that each corner alone sees
#   hold    CORNERS="slow fast"  functional hold at those endpoints only
#   shift   CORNERS=fast         hold in scan shift
# Each step reads MARKHOR_GRT_IN and writes MARKHOR_GRT_OUT. New cells are
# placed by the detailed placer and their nets routed by the incremental
# global router, so that detailed routing takes them with everything else.
#
# On route_5 these changes were made on the routed database instead, and its
# detailed routing reported 673,427 markers a third of the way through its
# first pass. The router of this build, started on a routed database in a
# session of its own, routes every net from its guide again from the first
# iteration with the old wires still in place; it has no way to resume from
# the markers of an earlier run. The last hold and slew misses are mended in
# the detailed-routing session itself (flow/route_eco.tcl), and the routed
# database then takes threshold-voltage swaps only (flow/eco.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/grt_overflow.tcl
source /opt/signoff/sdc.tcl
set step $::env(MARKHOR_GRT_STEP)
set mode [expr {$step eq "shift" ? "shift" : "func"}]

# Port budgets count from the tree's mean arrival.
set ::clock_tree_built 1
load_design $::env(MARKHOR_GRT_IN) markhor_$mode.sdc
set_propagated_clock [all_clocks]
if {$mode eq "func"} {
  unset_case_analysis [get_ports scan_en]
}
if {![grt::have_routes]} { error "global route eco: $::env(MARKHOR_GRT_IN) holds no global routes" }
estimate_parasitics -global_routing
set block [ord::get_db_block]

proc markhor_grt_summary {label} {
  puts "markhor global route eco $::env(MARKHOR_GRT_STEP) $::env(CORNERS) $label"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}

proc markhor_grt_write {} {
  orfs_write_db $::env(RESULTS_DIR)/$::env(MARKHOR_GRT_OUT)
}

# hold room at FF alone, for the skew step, which runs at SS alone: with both
# corners loaded, the hold of paths into the divided clocks reads up to
# 100 ps short, which barred registers that have room
if {$step eq "room"} {
  set file [open $::env(RESULTS_DIR)/5_1_hold_room.txt w]
  foreach cell [all_registers -edge_triggered] {
    set data 1e30
    set out 1e30
    foreach pin [get_pins -of_objects $cell] {
      set value [get_property $pin slack_min]
      if {$value eq "INF"} continue
      set port [lindex [split [get_full_name $pin] /] end]
      if {$port eq "D"} { set data [expr {min($data, $value)}] }
      if {[get_property $pin direction] eq "output"} { set out [expr {min($out, $value)}] }
    }
    puts $file [list [get_full_name $cell] $data $out]
  }
  close $file
  exit
}

# single-corner hold probe
if {$step eq "probe"} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $::env(HOLD_SLACK_MARGIN)] {
    lappend ends [list [get_full_name [$path_end pin]] [format %.1f [get_property $path_end slack]]]
  }
  set file [open $::env(RESULTS_DIR)/5_1_hold_ends_$::env(CORNERS).txt w]
  puts $file [join $ends \n]
  close $file
  puts "markhor global route eco probe $::env(CORNERS): [llength $ends] endpoints under $::env(HOLD_SLACK_MARGIN) ps"
  exit
}

markhor_grt_summary before
global_route -start_incremental

if {$step eq "skew"} {
  # leaf check
  # A BUFx6f leaf (flow/clock.tcl) whose registers see more than
  # MARKHOR_GRT_LEAF_SLEW ps of clock slew at SS on global routing's
  # parasitics goes back to the BUFx12 before any clock delay is chosen. At
  # equal load the slew at SS is about 1.45 times that at TT in the cells'
  # tables, so the default of 60 ps stands for about 41 ps at TT, under the
  # sign-off's 60 ps with room for the detailed routes.
  set upsized 0
  set big [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(MARKHOR_LEAF_BUFFER)} continue
    if {![string match clkbuf_* [$inst getName]]} continue
    set worst 0.0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "NULL" || $pin eq ""} continue
      set slew [get_property $pin slew_max]
      if {$slew ne "INF" && $slew > $worst} { set worst $slew }
    }
    if {$worst <= $::env(MARKHOR_GRT_LEAF_SLEW)} continue
    $inst swapMaster $big
    incr upsized
    puts [format "markhor global route leaf: %s to BUFx12, %.1f ps of slew at SS" [$inst getName] $worst]
  }
  puts "markhor global route leaf: $upsized leaves back to BUFx12"
  if {$upsized} {
    detailed_placement
    global_route -end_incremental
    global_route -start_incremental
    estimate_parasitics -global_routing
  }

  # registers at the worst paths in SLVT (flow/setup.tcl), on global
  # routing's parasitics; the hold steps below repair what it costs
  markhor_critical_registers $::env(MARKHOR_REGISTER_SLVT_MARGIN)

  set room {}
  set file [open $::env(RESULTS_DIR)/5_1_hold_room.txt]
  foreach line [split [string trim [read $file]] \n] {
    dict set room [lindex $line 0] [lrange $line 1 2]
  }
  close $file

  # slow-corner latency of every clk_core register
  set arrival {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core] {
    if {[dict exists $corners slow]} {
      dict set arrival [sta::get_full_name $pin] [sta::time_sta_ui [dict get $corners slow]]
    }
  }
  # A delayed register may end up later than the latest one, up to the cap
  # (the core insertion limit less a margin for routing).
  set latest [tcl::mathfunc::max {*}[dict values $arrival]]
  set cap [expr {max($latest, $::env(MARKHOR_GRT_SKEW_LATEST))}]

  # Path ends do not outlive the next timing query, so their figures are read
  # first.
  set misses {}
  foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 5000 \
                      -endpoint_path_count 1 -slack_max $::env(MARKHOR_GRT_SKEW_MARGIN)] {
    if {[get_full_name [get_property $path_end endpoint_clock]] ne "clk_core"} continue
    set pin [$path_end pin]
    if {[string first / [get_full_name $pin]] < 0} continue
    set name [get_full_name [$pin instance]]
    if {![dict exists $arrival $name/CLK] || [dict exists $misses $name]} continue
    dict set misses $name [get_property $path_end slack]
  }

  # BUFx2 with one load, about 25 ps at SS and 12 ps at FF
  set step_slow 25.0
  set step_fast 12.0
  set groups {}
  set left 0
  dict for {name slack} $misses {
    set count [expr {max(1, int(ceil(($::env(MARKHOR_GRT_SKEW_MARGIN) - $slack) / $step_slow)))}]
    set time [dict get $arrival $name/CLK]
    set count [expr {min($count, 2, int(floor(($cap - $time) / $step_slow)))}]
    set out 1e30
    # exact lookups, since the names hold brackets
    foreach output [get_pins -of_objects [sta::find_instance $name] -filter "direction == output"] {
      set out [expr {min($out, [get_property $output slack_max])}]
    }
    if {![dict exists $room $name]} { error "global route eco: no hold figure for $name" }
    set hold [lindex [dict get $room $name] 0]
    # One buffer where the paths out or the hold room allow no second: on
    # the first build with ECO 1 in the source, offset_c6[27] missed by 43 ps
    # and was left with 33.3 ps of hold, room for one.
    set reason ""
    if {$count < 1} {
      set reason [format "clocked at %.1f ps, cap %.1f" $time $cap]
    } else {
      set count [expr {min($count, int(floor(($out - $::env(MARKHOR_GRT_SKEW_OUT_MARGIN)) / $step_slow)))}]
      if {$count < 1} {
        set reason [format "%.1f ps out" $out]
      } else {
        set count [expr {min($count, int(floor(($hold - $::env(HOLD_SLACK_MARGIN)) / $step_fast)))}]
        if {$count < 1} { set reason [format "%.1f ps of hold" $hold] }
      }
    }
    if {$reason ne ""} {
      puts [format "markhor global route skew: %s setup %.1f ps left, %s" $name $slack $reason]
      incr left
      continue
    }
    set iterm [[sta::sta_to_db_inst [sta::find_instance $name]] findITerm CLK]
    dict lappend groups [list [[$iterm getNet] getName] $count] $iterm
    puts [format "markhor global route skew: %s setup %.1f ps, out %.1f ps, hold %.1f ps, clock %.1f ps, %d buffers" \
      $name $slack $out $hold $time $count]
  }

  # a chain of BUFx2 at the centroid of each run of at most four chosen
  # registers of a leaf net, sorted along x: on route_6 one BUFx2 drove 13
  # registers across 24 um and gave them 63.1 ps of clock slew at TT (limit 60)
  set chunks {}
  dict for {group iterms} $groups {
    set iterms [lsort -command {apply {{a b} {
      expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
    }}} $iterms]
    for {set first 0} {$first < [llength $iterms]} {incr first 4} {
      lappend chunks [list $group [lrange $iterms $first [expr {$first + 3}]]]
    }
  }
  set buffers 0
  foreach chunk $chunks {
    lassign $chunk group iterms
    lassign $group net_name count
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $iterms]}]
    set y [expr {$sum_y / [llength $iterms]}]
    set net [$block findNet $net_name]
    for {set i 0} {$i < $count} {incr i} {
      set buffer [add_buffer BUFx2_ASAP7_75t_L markhor_grt_skew_$buffers $net $iterms $x $y]
      set net [[$buffer findITerm Y] getNet]
      incr buffers
    }
  }
  puts "markhor global route skew: [dict size $misses] registers under $::env(MARKHOR_GRT_SKEW_MARGIN) ps, $buffers buffers on [llength $chunks] groups, $left left"
  detailed_placement
  global_route -end_incremental
  global_route -start_incremental
  estimate_parasitics -global_routing

  # launching registers one tree level earlier
  # A miss that the cap leaves is mended from its launching side. Every
  # clk_core register that launches a path under the margin (up to 16 paths
  # an endpoint) moves from its leaf net to the net that drives the leaf
  # buffer, about one tree level (30 ps) earlier, when its own data input
  # keeps MARKHOR_GRT_LAUNCH_IN_MARGIN ps of setup slack and the paths out of
  # it keep the hold margin plus 15 ps at FF. No cell is added and no
  # insertion delay grows. The search runs again on the moved registers'
  # new routes, three rounds at most. On route_6 the paths from the register
  # port's request registers into base_start_c5 missed by 28 ps, launched
  # 26 ps before their capture behind three branch delays.
  set moved {}
  for {set round 0} {$round < 3} {incr round} {
    set starts {}
    foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 20000 \
                        -endpoint_path_count 16 -unique_paths_to_endpoint \
                        -slack_max $::env(MARKHOR_GRT_SKEW_MARGIN)] {
      if {[get_full_name [get_property $path_end endpoint_clock]] ne "clk_core"} continue
      set start [get_cells -quiet -of_objects [get_property $path_end startpoint]]
      if {[llength $start]} { lappend starts [get_full_name $start] }
    }
    set round_moves {}
    foreach start [lsort -unique $starts] {
      if {[dict exists $moved $start] || ![dict exists $arrival $start/CLK]} continue
      set inst [sta::sta_to_db_inst [sta::find_instance $start]]
      set iterm [$inst findITerm CLK]
      set leaf [net_driver [$iterm getNet]]
      if {$leaf eq "NULL" || ![regexp {^(clkbuf_|markhor_loop_)} [[$leaf getInst] getName]] ||
          ![string match BUF* [[[$leaf getInst] getMaster] getName]]} continue
      set data [get_property [sta::find_pin $start/D] slack_max]
      if {$data eq "INF"} { set data 1e30 }
      if {![dict exists $room $start]} { error "global route eco: no hold figure for $start" }
      set hold [lindex [dict get $room $start] 1]
      if {$data < $::env(MARKHOR_GRT_LAUNCH_IN_MARGIN) || $hold < $::env(HOLD_SLACK_MARGIN) + 15.0} continue
      dict set round_moves $start [list $iterm [[[$leaf getInst] findITerm A] getNet] $data $hold]
    }
    if {![dict size $round_moves]} break
    dict for {start figures} $round_moves {
      lassign $figures iterm parent data hold
      $iterm disconnect
      $iterm connect $parent
      dict set moved $start $parent
      puts [format "markhor global route launch: round %d, %s onto %s, setup in %.1f ps, hold out %.1f ps" \
        $round $start [$parent getName] $data $hold]
    }
    global_route -end_incremental
    global_route -start_incremental
    estimate_parasitics -global_routing
    report_worst_slack -max -digits 1
  }
  puts "markhor global route launch: [dict size $moved] registers clocked one level earlier"

  # crossing registers
  # The clk_core registers that launch or capture a path to or from a divided
  # clock are clocked no more than MARKHOR_GRT_CROSSING_SKEW ps before the
  # latest register of that divided clock's crossings, on global routing's
  # parasitics at SS. An earlier one gets its clock later by a BUFx2 (about
  # 25 ps), one buffer for each run of at most four such registers of a leaf
  # net, as above, when the paths out of it keep MARKHOR_GRT_SKEW_OUT_MARGIN
  # ps, its data input keeps the hold margin plus 12 ps at FF, and it stays
  # within the cap. On route_14 the ingress gearbox's output registers, behind
  # their own clock gate, were the earliest clk_core registers of the
  # clk_half crossing and set its skew: 76.2 ps here and 60.7 ps in the clock
  # report of the routed design at SS, against Release 1.3's 60.
  estimate_parasitics -global_routing
  # slow-corner latency of every register clock pin, by clock
  proc markhor_slow_arrivals {} {
    set arrivals {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
      dict for {pin corners} $pins {
        if {[dict exists $corners slow]} {
          dict set arrivals $clock [sta::get_full_name $pin] [sta::time_sta_ui [dict get $corners slow]]
        }
      }
    }
    return $arrivals
  }
  # per divided clock: its latest crossing register and the clk_core
  # registers of its crossings with their arrivals
  proc markhor_crossing_registers {arrivals} {
    set found {}
    foreach divided {clk_half clk_qtr} {
      set core {}
      set latest ""
      foreach {from to} [list clk_core $divided $divided clk_core] {
        foreach path_end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                            -scenes slow -group_path_count 1000000 -endpoint_path_count 1] {
          foreach side {startpoint endpoint} clock [list $from $to] {
            set cell [get_cells -quiet -of_objects [get_property $path_end $side]]
            if {![llength $cell]} continue
            set name [get_full_name $cell]
            if {$clock eq "clk_core"} {
              if {[dict exists $arrivals clk_core $name/CLK]} { dict set core $name [dict get $arrivals clk_core $name/CLK] }
            } elseif {[dict exists $arrivals $divided $name/CLK]} {
              set time [dict get $arrivals $divided $name/CLK]
              if {$latest eq "" || $time > $latest} { set latest $time }
            }
          }
        }
      }
      if {$latest eq "" || ![dict size $core]} { error "global route eco: no crossing between clk_core and $divided at registers" }
      dict set found $divided [list $latest $core]
    }
    return $found
  }
  set crossings [markhor_crossing_registers [markhor_slow_arrivals]]
  set chosen {}
  set left 0
  dict for {divided figures} $crossings {
    lassign $figures latest core
    set earliest [tcl::mathfunc::min {*}[dict values $core]]
    puts [format "markhor global route crossing: clk_core/%s, %d clk_core registers, %.1f ps from %.1f to the latest %s register" \
      $divided [dict size $core] [expr {$latest - $earliest}] $earliest $divided]
    dict for {name time} $core {
      if {$latest - $time <= $::env(MARKHOR_GRT_CROSSING_SKEW) || [dict exists $chosen $name]} continue
      set inst [sta::sta_to_db_inst [sta::find_instance $name]]
      set reason ""
      if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        set reason "no flip-flop"
      } elseif {[dict exists $moved $name]} {
        set reason "clocked earlier for setup"
      } elseif {$time + $step_slow > $cap} {
        set reason [format "cap %.1f" $cap]
      } else {
        set out 1e30
        foreach output [get_pins -of_objects [sta::find_instance $name] -filter "direction == output"] {
          set value [get_property $output slack_max]
          if {$value ne "INF"} { set out [expr {min($out, $value)}] }
        }
        if {![dict exists $room $name]} { error "global route eco: no hold figure for $name" }
        set hold [lindex [dict get $room $name] 0]
        if {$out - $step_slow < $::env(MARKHOR_GRT_SKEW_OUT_MARGIN)} {
          set reason [format "%.1f ps out" $out]
        } elseif {$hold - $step_fast < $::env(HOLD_SLACK_MARGIN)} {
          set reason [format "%.1f ps of hold" $hold]
        }
      }
      if {$reason ne ""} {
        puts [format "markhor global route crossing: %s at %.1f ps left, %s" $name $time $reason]
        incr left
        continue
      }
      dict set chosen $name $time
    }
  }
  set groups {}
  dict for {name time} $chosen {
    set iterm [[sta::sta_to_db_inst [sta::find_instance $name]] findITerm CLK]
    dict lappend groups [[$iterm getNet] getName] $iterm
  }
  set crossing_buffers 0
  dict for {net_name iterms} $groups {
    set iterms [lsort -command {apply {{a b} {
      expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
    }}} $iterms]
    for {set first 0} {$first < [llength $iterms]} {incr first 4} {
      set run [lrange $iterms $first [expr {$first + 3}]]
      set sum_x 0
      set sum_y 0
      foreach iterm $run {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      add_buffer BUFx2_ASAP7_75t_L markhor_grt_cross_$crossing_buffers [$block findNet $net_name] $run \
        [expr {$sum_x / [llength $run]}] [expr {$sum_y / [llength $run]}]
      incr crossing_buffers
    }
  }
  puts "markhor global route crossing: [dict size $chosen] registers clocked later by $crossing_buffers buffers, $left left"
  if {$crossing_buffers} {
    detailed_placement
    global_route -end_incremental
    global_route -start_incremental
    estimate_parasitics -global_routing
    set crossings [markhor_crossing_registers [markhor_slow_arrivals]]
    dict for {divided figures} $crossings {
      lassign $figures latest core
      set earliest [tcl::mathfunc::min {*}[dict values $core]]
      puts [format "markhor global route crossing: after, clk_core/%s %.1f ps from %.1f to the latest %s register" \
        $divided [expr {$latest - $earliest}] $earliest $divided]
    }
  }
}

if {$step eq "hold" || $step eq "shift"} {
  # In functional mode with both corners loaded, the endpoints that no
  # single-corner probe lists are cut from hold analysis (see flow/hold.tcl).
  if {$step eq "hold"} {
    set listed {}
    foreach corner {slow fast} {
      set file [open $::env(RESULTS_DIR)/5_1_hold_ends_$corner.txt]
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
    puts "markhor global route eco: [dict size $listed] endpoints listed by the probes, [llength $cut] cut from hold analysis"
  }
  set before [llength [get_cells -quiet hold*]]
  set_dont_use $::env(DONT_USE_CELLS)
  unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_*}]
  # scan inputs first, at their own margin (flow/hold.tcl)
  set scan_inputs [concat [get_pins -quiet */SI] [get_pins -quiet scan_lockup_*/D]]
  repair_timing -hold -hold_margin $::env(MARKHOR_GRT_HOLD_MARGIN_SCAN) -verbose
  markhor_grt_summary "scan inputs at $::env(MARKHOR_GRT_HOLD_MARGIN_SCAN) ps"
  set_false_path -hold -to $scan_inputs
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  set_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_*}]
  # The new cells' nets are placed and routed before the slew repair, which
  # otherwise sees them without wires: on route_6 an HB1xp67 put halfway
  # along the 122 um net from port cal_rx_desc[20] to its input buffer left
  # 0.368 ns of slew at SS (limit 0.32).
  detailed_placement
  global_route -end_incremental
  global_route -start_incremental
  estimate_parasitics -global_routing
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
  puts "markhor global route eco: [expr {[llength [get_cells -quiet hold*]] - $before}] hold cells added"
}

detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_eco_$step.rpt
estimate_parasitics -global_routing
markhor_grt_summary after
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# hold cells in the database
set hold_count 0
set hold_area 0.0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr hold_count
  set master [$inst getMaster]
  set hold_area [expr {$hold_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
puts [format "markhor hold cells: %d, %.1f um2" $hold_count $hold_area]
markhor_grt_write
