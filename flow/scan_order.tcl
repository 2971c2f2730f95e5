# Scan chains ordered again once the tree is built
#
# The placement stitch orders each chain by location, before any tree exists.
# A scan input then often sits behind a flop on another branch of the tree,
# and the derates on the clock paths that the two do not share cost the hold
# check 0 to 15 ps (median 9.2 ps on Release 1.2), which the repair mends with
# hold cells. Here the chains follow the tree instead (see below). Trees,
# lockup latches, chain lengths and the scan ports stay as the placement
# stitch makes them.
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design $::env(MARKHOR_SCAN_IN) markhor_shift.sdc
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan_lib.tcl
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set block [ord::get_db_block]

# MARKHOR_SCAN_ORDER=0 keeps the placement's order, for comparison.
if {!$::env(MARKHOR_SCAN_ORDER)} {
  file copy -force $::env(REPORTS_DIR)/markhor_scan_chains.rpt $::env(REPORTS_DIR)/markhor_scan_chains_ordered.rpt
  puts "markhor scan order: the placement's order kept"
  orfs_write_db $::env(RESULTS_DIR)/$::env(MARKHOR_SCAN_OUT)
  exit
}

# neighbours clocked later than this are listed in the report
set window 5.0

# clk_scan arrival at FF, in ps
proc scan_arrival {flop} {
  set pin [sta::find_pin "[$flop getName]/CLK"]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk_scan fast]} {
    error "no fast-corner clk_scan arrival at [$flop getName]: $times"
  }
  return [expr {[sta::time_sta_ui [dict get $times clk_scan fast]]}]
}

proc chain_length {chains} {
  set length 0
  foreach chain $chains {
    set last ""
    foreach element $chain {
      set flop [lindex $element 1]
      if {$last ne ""} {
        lassign [$last getLocation] x0 y0
        lassign [$flop getLocation] x1 y1
        set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
      }
      set last $flop
    }
  }
  return [microns $length]
}

# later neighbours between units, as the path from each flop to the next sees them
proc late_steps {chains arrival limit fixed {report ""}} {
  set count 0
  set worst 0.0
  foreach chain $chains {
    set last ""
    foreach element $chain {
      lassign $element tree flop
      if {$last ne "" && $tree eq [lindex $last 0] && ![dict exists $fixed $flop]} {
        set step [expr {[dict get $arrival $flop] - [dict get $arrival [lindex $last 1]]}]
        if {$step > $limit} {
          incr count
          if {$report ne ""} {
            puts $report [format "%s %s %.1f" [[lindex $last 1] getName] [$flop getName] $step]
          }
        }
        set worst [expr {max($worst, $step)}]
      }
      set last $element
    }
  }
  return [list $count [format %.1f $worst]]
}

# chains as the placement stitch left them, through any repair buffers
proc next_in_chain {net} {
  set pending [list $net]
  set visited {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $visited $net]} continue
    dict set visited $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_scan_flop $inst] && $pin eq "SI"} {
        return [list flop $inst]
      } elseif {[string match scan_lockup_* [$inst getName]] && $pin eq "D"} {
        return [list latch $inst]
      } elseif {[string match scan_out_gate_* [$inst getName]] && $pin eq "A"} {
        return [list end $inst]
      } elseif {[is_repeater $inst] && [output_net $inst] ne "NULL"} {
        lappend pending [output_net $inst]
      }
    }
  }
  return {}
}

set old_chains {}
for {set k 0} {$k < 8} {incr k} {
  set chain {}
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  while {1} {
    lassign [next_in_chain $net] kind inst
    if {$kind eq ""} { error "scan chain $k ends on no scan_out gate" }
    if {$kind eq "end"} break
    if {$kind eq "flop"} {
      lappend chain [list [clock_root $inst] $inst]
      set net [[$inst findITerm QN] getNet]
    } else {
      set net [[$inst findITerm Q] getNet]
    }
  }
  lappend old_chains $chain
}

sta::worst_slack_cmd max
set arrival {}
foreach chain $old_chains {
  foreach element $chain {
    set flop [lindex $element 1]
    dict set arrival $flop [scan_arrival $flop]
  }
}

# chains taken apart
foreach chain $old_chains {
  foreach element $chain {
    [[lindex $element 1] findITerm SI] disconnect
  }
}
# The scan_out gates stay, with the port buffers behind them, and take the
# new last flops; a first version rebuilt them and lost the buffers.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match scan_out_gate_* $name]} {
    [$inst findITerm A] disconnect
    continue
  }
  if {[string match scan_lockup_* $name]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        foreach bterm [$net getBTerms] { $bterm disconnect }
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
  }
}

set units [scan_units]
set unit_count 0
set fixed {}
dict for {tree tree_units} $units {
  incr unit_count [llength $tree_units]
  foreach run $tree_units {
    foreach flop [lrange $run 1 end] { dict set fixed $flop 1 }
  }
}
set flop_count [dict size $arrival]

# order within each tree
# The tree is walked depth first from its root, so that the flops of a leaf
# net follow each other and a leaf comes next to its siblings, whose clock
# paths part only at the last buffer. Children are taken from the latest
# arrival down, and within a leaf net each unit goes to the nearest one left.
proc tree_children {net} {
  set nets {}
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[is_scan_flop $inst] && $pin eq "CLK"} {
      lappend flops $inst
    } elseif {[is_repeater $inst] || ([string match ICG* [[$inst getMaster] getName]] && $pin eq "CLK")} {
      set out [output_net $inst]
      if {$out ne "NULL"} { lappend nets $out }
    }
  }
  return [list $nets $flops]
}

proc latest_below {net arrival} {
  upvar #0 markhor_latest latest
  if {[info exists latest($net)]} { return $latest($net) }
  lassign [tree_children $net] nets flops
  set time -1e30
  foreach flop $flops {
    if {[dict exists $arrival $flop]} { set time [expr {max($time, [dict get $arrival $flop])}] }
  }
  foreach child $nets {
    set time [expr {max($time, [latest_below $child $arrival])}]
  }
  set latest($net) $time
  return $time
}

proc leaf_order {net arrival head_of} {
  lassign [tree_children $net] nets flops
  set order {}
  set runs {}
  foreach flop $flops {
    if {[dict exists $head_of $flop]} { lappend runs [dict get $head_of $flop] }
  }
  if {[llength $runs]} { lappend order $runs }
  set keyed {}
  foreach child $nets {
    lappend keyed [list [latest_below $child $arrival] $child]
  }
  foreach entry [lsort -real -decreasing -index 0 $keyed] {
    lappend order {*}[leaf_order [lindex $entry 1] $arrival $head_of]
  }
  return $order
}

set ordered {}
set last_x ""
foreach tree [trees_by_size $units] {
  set head_of {}
  foreach run [dict get $units $tree] {
    dict set head_of [lindex $run 0] $run
  }
  set root [$block findNet $tree]
  if {$root eq "NULL"} { error "scan order: no net $tree" }
  set placed 0
  foreach group [leaf_order $root $arrival $head_of] {
    # nearest unit first within the leaf
    set left $group
    while {[llength $left]} {
      set best 0
      if {$last_x ne ""} {
        set best_cost 1e30
        for {set i 0} {$i < [llength $left]} {incr i} {
          lassign [[lindex $left $i 0] getLocation] x y
          set cost [expr {abs($x - $last_x) + abs($y - $last_y)}]
          if {$cost < $best_cost} {
            set best $i
            set best_cost $cost
          }
        }
      }
      set run [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend ordered [list $tree $run]
      incr placed [llength $run]
      lassign [[lindex $run end] getLocation] last_x last_y
    }
  }
  set expected 0
  foreach run [dict get $units $tree] { incr expected [llength $run] }
  if {$placed != $expected} { error "scan order: the walk of $tree reached $placed of its $expected flops" }
}

set new_chains [cut_chains $ordered [llength $old_chains]]
stitch_chains $new_chains $::env(REPORTS_DIR)/markhor_scan_chains_ordered.rpt

# The placement stitch gave flops without a functional load a net of their
# own on QN. Those that now end a chain keep it for the scan_out gate.
set dropped 0
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
  [$inst findITerm QN] disconnect
  odb::dbNet_destroy $net
  incr dropped
}

# Repair buffers that served only a scan input now drive nothing. The tree
# builder's dummy loads, which have no output net, stay.
set removed 0
while {1} {
  set idle {}
  foreach inst [$block getInsts] {
    if {![is_repeater $inst]} continue
    set net [output_net $inst]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {!$loads && ![llength [$net getBTerms]]} { lappend idle $inst }
  }
  if {![llength $idle]} break
  foreach inst $idle {
    set net [output_net $inst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  incr removed [llength $idle]
}

lassign [late_steps $old_chains $arrival $window $fixed] old_late old_worst
proc same_leaf_pairs {chains} {
  set count 0
  foreach chain $chains {
    set last ""
    foreach element $chain {
      set flop [lindex $element 1]
      if {$last ne "" && [[$last findITerm CLK] getNet] eq [[$flop findITerm CLK] getNet]} { incr count }
      set last $flop
    }
  }
  return $count
}
puts "markhor scan order: neighbours on one leaf net before [same_leaf_pairs $old_chains], after [same_leaf_pairs $new_chains]"

set report [open $::env(REPORTS_DIR)/markhor_scan_order.rpt w]
puts $report "# launch capture step_ps, for each neighbour clocked more than $window ps later"
lassign [late_steps $new_chains $arrival $window $fixed $report] new_late new_worst
close $report
puts "markhor scan order: $flop_count flops in $unit_count units, window $window ps"
puts [format "markhor scan order: chain wire %.0f um before, %.0f um after" \
        [chain_length $old_chains] [chain_length $new_chains]]
puts "markhor scan order: steps later than the window before $old_late (worst $old_worst ps), after $new_late (worst $new_worst ps)"
puts "markhor scan order: $dropped idle QN nets and $removed idle repair buffers removed"

detailed_placement
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/$::env(MARKHOR_SCAN_OUT)
