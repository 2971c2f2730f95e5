# Threshold-voltage recovery on the routed database
#
# Make runs this after flow/eco.tcl and flow/eco_apply.tcl, with the slow
# corner alone, on 5_2_route.odb and the functional SDC, on the routed nets
# extracted with the kit's rules. It moves logic cells one threshold voltage
# slower (SLVT to LVT, and LVT to RVT where there is more room) wherever every
# path through the cell keeps MARKHOR_RECOVER_MARGIN ps of setup slack at SS
# (MARKHOR_RECOVER_RVT_MARGIN for RVT) after the change. A swap keeps the
# footprint and every pin, so the routing stands; the swaps are written to
# 5_recover_swaps.txt and made by flow/eco_apply.tcl on a fresh copy.
#
# Kept as they are:
# - registers, latches and clock gates: a register of another threshold
#   voltage has another clock-pin capacitance, which moves the clock arrival
#   of every register on its leaf. A trial on the routed database of route_7
#   that swapped registers as well lost 1.45 ps of worst slack for a cause
#   that was not found (run cts_8);
# - every cell that a clock reaches, and the cells ahead of the clock
#   multiplexers (the dividers' paths), which the timer does not count as
#   clock network but whose delay is the divided clocks' latency;
# - hold cells, which were sized for hold.
#
# Each candidate is taken on its own: it is swapped, the slack at each of its
# pins and at the output of each cell that drives it is read, and the swap is
# taken back when any of them is under the margin. The slack at a pin is the
# worst over every path through it, so a swap can only change paths through
# the cell or through the driver of one of its inputs (its pin capacitance).
# A last guard reads every net's parasitics again and takes back the swaps in
# the fan-in of any endpoint under the margin that lost slack (see below).
source $::env(FLOW_DIR)/eco_load.tcl
if {[info exists ::env(MARKHOR_RECOVER_TEST)]} {
  # trial on a placed database with placement estimates
  source $::env(SCRIPTS_DIR)/load.tcl
  set ::clock_tree_built 1
  load_design $::env(MARKHOR_RECOVER_TEST) markhor_func.sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set ::markhor_spef ""
} else {
  markhor_eco_load 5_2_route.odb $::env(RESULTS_DIR)/markhor_func.sdc slow
}
set block [ord::get_db_block]
set db [ord::get_db]
set margin $::env(MARKHOR_RECOVER_MARGIN)
set rvt_margin $::env(MARKHOR_RECOVER_RVT_MARGIN)

proc markhor_recover_report {label} {
  puts "markhor recover $label"
  report_worst_slack -max -digits 2
  report_tns -max -digits 2
  report_worst_slack -min -digits 2
}

proc vt_counts {} {
  set counts {L 0 R 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
      dict incr counts $vt
    }
  }
  return $counts
}

# A swap drops the parasitics of the cell's nets from the timer. They are
# estimated from the placement while the swaps are chosen, as in
# flow/eco.tcl, and the extraction is read again for every net before the
# guard: on a placed trial without this, the port nets of swapped input
# buffers were left with no wire, and a 48 ps port delay read 0.5 ps.
proc markhor_recover_parasitics {} {
  if {$::markhor_spef ne ""} {
    read_spef $::markhor_spef
  } else {
    estimate_parasitics -placement
  }
}

markhor_recover_report before
# endpoints under the margin, with their slack before any swap (ps)
proc endpoint_slacks {limit} {
  set found {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                      -slack_max $limit] {
    dict set found [get_full_name [$path_end pin]] [get_property $path_end slack]
  }
  return $found
}
set ends_before [endpoint_slacks $margin]
puts "markhor recover: [dict size $ends_before] endpoints under $margin ps before"
puts "markhor recover: cells by threshold voltage before [vt_counts]"

# cells ahead of the clock multiplexers, up to registers and ports
set kept {}
set pending {}
foreach inst [$block getInsts] {
  if {[string match u_clock_reset.u_*_mux.* [$inst getName]]} { lappend pending $inst }
}
if {![llength $pending]} { error "recover: no clock multiplexer found" }
while {[llength $pending]} {
  set pending [lassign $pending inst]
  if {[dict exists $kept [$inst getName]]} continue
  dict set kept [$inst getName] 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach driver [[$iterm getNet] getITerms] {
      if {![$driver isOutputSignal]} continue
      set source [$driver getInst]
      if {[regexp {^(DFF|SDF|DLL|DHL|ICG)} [[$source getMaster] getName]]} continue
      lappend pending $source
    }
  }
}
puts "markhor recover: [dict size $kept] cells at and ahead of the clock multiplexers kept"

# candidates, with the worst setup slack over their pins
proc cell_slack {inst} {
  set slack 1e30
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} continue
    set value [get_property $pin slack_max]
    if {$value ne "INF" && $value < $slack} { set slack $value }
  }
  return $slack
}
proc on_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
    if {[[$iterm getNet] getSigType] eq "CLOCK"} { return 1 }
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} continue
    if {[llength [get_property $pin clocks]]} { return 1 }
  }
  return 0
}
# drivers of a cell's inputs
proc input_drivers {inst} {
  set drivers {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} { lappend drivers [$driver getInst] }
    }
  }
  return $drivers
}
# worst slew at SS (ps) on the pins that a cell's outputs drive
proc output_slew {inst} {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set pin [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      if {$pin eq "NULL" || $pin eq ""} continue
      set slew [get_property $pin slew_max]
      if {$slew ne "INF" && $slew > $worst} { set worst $slew }
    }
  }
  return $worst
}
set slew_limit $::env(MARKHOR_RECOVER_SLEW)

set candidates {}
set skipped_clock 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(\S+)_ASAP7_75t_(L|SL)$} $master -> base vt]} continue
  if {[regexp {^(DFF|SDF|DLL|DHL|ICG|HB|TAP|FILL|DECAP|TIE)} $base]} continue
  if {[string match hold* [$inst getName]] || [dict exists $kept [$inst getName]]} continue
  if {[on_clock $inst]} {
    incr skipped_clock
    continue
  }
  lappend candidates [list $inst $base $vt [cell_slack $inst]]
}
puts "markhor recover: [llength $candidates] candidates, $skipped_clock cells on clock paths kept"

est::set_parasitics_src placement

# largest slack first, one cell at a time, SLVT to LVT and then LVT to RVT
set swaps {}
set original {}
set tried 0
foreach pass {SL L} {
  set next [expr {$pass eq "SL" ? "L" : "R"}]
  set need [expr {$pass eq "SL" ? $margin : $rvt_margin}]
  set taken 0
  set list {}
  foreach entry $candidates {
    lassign $entry inst base vt slack
    # a cell swapped to LVT in the first pass may go on to RVT
    set now [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_$pass $now]} continue
    set slack [cell_slack $inst]
    if {$slack < $need} continue
    lappend list [list $inst $base $slack]
  }
  set list [lsort -real -decreasing -index 2 $list]
  if {[info exists ::env(MARKHOR_RECOVER_LIMIT)]} {
    set list [lrange $list 0 [expr {$::env(MARKHOR_RECOVER_LIMIT) - 1}]]
  }
  foreach entry $list {
    lassign $entry inst base
    set old [$inst getMaster]
    set new [$db findMaster ${base}_ASAP7_75t_$next]
    if {$new eq "NULL"} continue
    incr tried
    $inst swapMaster $new
    set ok [expr {[cell_slack $inst] >= $need && [output_slew $inst] <= $slew_limit}]
    if {$ok} {
      foreach driver [input_drivers $inst] {
        if {[cell_slack $driver] < $margin} {
          set ok 0
          break
        }
      }
    }
    if {!$ok} {
      $inst swapMaster $old
      continue
    }
    if {![dict exists $original [$inst getName]]} {
      dict set original [$inst getName] [$old getName]
    }
    dict set swaps [$inst getName] [$new getName]
    incr taken
  }
  puts "markhor recover: [llength $list] cells of [expr {$pass eq "SL" ? "SLVT" : "LVT"}] with room, $taken moved to [expr {$next eq "L" ? "LVT" : "RVT"}]"
}

# guard
# With every net's parasitics read again, each endpoint under the margin is
# compared with its slack before the first swap. Where one has lost more than
# 0.05 ps, every swapped cell in its fan-in cone, and every swapped cell that
# loads a net of that cone, goes back to its first master, and the check runs
# again. A placed trial lost 1.3 ps of worst slack on a path whose own cells
# had none of the swaps that its neighbours in the cone had. Should an
# endpoint still be worse with no swap left in its cone, every swap is taken
# back and the stage ends with none.
markhor_recover_parasitics
set rounds 0
set fell_ends {}
while {1} {
  if {$rounds} { markhor_recover_parasitics }
  set after [endpoint_slacks $margin]
  set fell_ends {}
  dict for {name slack} $after {
    if {![dict exists $ends_before $name] || $slack < [dict get $ends_before $name] - 0.05} {
      lappend fell_ends $name
    }
  }
  if {![llength $fell_ends]} break
  incr rounds
  set back 0
  foreach name $fell_ends {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    if {$pin eq ""} { error "recover: no pin or port $name" }
    set names {}
    foreach cell [get_fanin -to $pin -flat -only_cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {$inst eq "NULL"} continue
      dict set names [$inst getName] 1
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] { dict set names [[$load getInst] getName] 1 }
      }
    }
    foreach cell_name [dict keys $names] {
      if {![dict exists $swaps $cell_name]} continue
      [$block findInst $cell_name] swapMaster [$db findMaster [dict get $original $cell_name]]
      dict unset swaps $cell_name
      incr back
    }
  }
  puts "markhor recover guard round $rounds: [llength $fell_ends] endpoints under $margin ps lost slack, $back swaps taken back"
  if {!$back || $rounds >= 10} {
    foreach cell_name [dict keys $swaps] {
      [$block findInst $cell_name] swapMaster [$db findMaster [dict get $original $cell_name]]
    }
    puts "markhor recover guard: [dict size $swaps] swaps left taken back as well, since [llength $fell_ends] endpoints still lost slack: [lrange $fell_ends 0 4]"
    set swaps {}
    break
  }
}

# slew
# A slower cell drives its net with a slower edge: the first routed build with
# this stage (route_9) left 33 pins over the sign-off's 0.32 ns at SS behind
# three recovered cells. With the extraction read again, a recovered cell
# that drives a pin over MARKHOR_RECOVER_SLEW goes back to its first master.
# A cell that drives a pin over the sign-off's limit without a recovery swap
# (on route_9 a hold cell on the 100 um net from a cal_rx_desc port to its
# input buffer) moves one threshold voltage faster: its path then had 93 ps
# of hold slack at FF in both modes, far more than the faster cell takes, and
# the sign-off's hold check judges the result at every corner.
set slew_back 0
set slew_faster 0
foreach name [dict keys $swaps] {
  set inst [$block findInst $name]
  if {[output_slew $inst] <= $slew_limit} continue
  $inst swapMaster [$db findMaster [dict get $original $name]]
  dict unset swaps $name
  incr slew_back
}
if {$slew_back} { markhor_recover_parasitics }
foreach inst [$block getInsts] {
  if {![regexp {^(\S+)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> base vt]} continue
  if {[on_clock $inst] || [dict exists $kept [$inst getName]]} continue
  if {[regexp {^(DFF|SDF|DLL|DHL|ICG)} $base]} continue
  if {[output_slew $inst] <= $::env(MARKHOR_RECOVER_SLEW_LIMIT)} continue
  set faster [$db findMaster ${base}_ASAP7_75t_[expr {$vt eq "R" ? "L" : "SL"}]]
  if {$faster eq "NULL"} continue
  if {![dict exists $original [$inst getName]]} {
    dict set original [$inst getName] [[$inst getMaster] getName]
  }
  $inst swapMaster $faster
  dict set swaps [$inst getName] [$faster getName]
  incr slew_faster
  puts "markhor recover slew: [$inst getName] to [$faster getName]"
}
puts "markhor recover slew: $slew_back recovered cells taken back, $slew_faster cells one threshold voltage faster"

markhor_recover_parasitics
markhor_recover_report after
puts "markhor recover: [sta::max_slew_violation_count] slew misses at SS"
puts "markhor recover: cells by threshold voltage after [vt_counts]"
set file [open $::env(RESULTS_DIR)/5_recover_swaps.txt w]
dict for {name master} $swaps {
  puts $file [list $name $master]
}
close $file
puts "markhor recover: [dict size $swaps] swaps of $tried tried"
if {$::markhor_spef ne ""} { file delete $::markhor_spef }
