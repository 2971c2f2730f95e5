# Gate feeds, memory clocks, root delay and timing repair once the tree is built
source $::env(FLOW_DIR)/setup.tcl
source /opt/signoff/sdc.tcl

set block [ord::get_db_block]

proc is_clock_buffer {inst} {
  return [regexp {^(BUF|CKINV)} [[$inst getMaster] getName]]
}

# Nets below a root net that a tree buffer drives, through tree buffers only,
# each as {net driver}
proc tree_nets {root} {
  set found {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![is_clock_buffer [$iterm getInst]]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found [list [$output getNet] $output]
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}

# Slow-corner arrival of the clock's rising edge at a pin, in ps
proc pin_arrival {pin clock} {
  set times [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin] vertices] 0] rise]
  if {![dict exists $times $clock slow]} {
    error "no slow-corner arrival of $clock at $pin"
  }
  return [sta::time_sta_ui [dict get $times $clock slow]]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A cell with no output connected is one of the builder's dummy loads.
proc is_dummy_load {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 0 }
  }
  return 1
}

# The loads of a buffer's output go to its input net and the buffer goes.
proc bypass_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Tree buffers left with only dummy loads are removed, with their loads.
proc remove_dead_buffers {root} {
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach entry [tree_nets $root] {
      lassign $entry net driver
      set live 0
      set dummies {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[is_dummy_load [$iterm getInst]]} {
          lappend dummies [$iterm getInst]
        } else {
          incr live
        }
      }
      if {$live} continue
      foreach dummy $dummies { odb::dbInst_destroy $dummy }
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $net
      incr removed
      set changed 1
      break
    }
  }
  return $removed
}

# Registers below a net, through tree buffers only
proc tree_registers {root} {
  set found {}
  foreach net [concat [list $root] [lmap entry [tree_nets $root] {lindex $entry 0}]] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[regexp {^(DFF|SDF|DLL)} [[[$iterm getInst] getMaster] getName]]} {
        lappend found [string map {\\ {}} [iterm_name $iterm]]
      }
    }
  }
  return $found
}

# trunk tap
# The tree builder leaves the clk_core port net unbuffered when the core mux is
# its only sink, which gave the divider flops 73 ps of clock slew at TT. A
# BUFx12 at the clock centre drives the core mux and the divider flops. The
# scan clock gets one too, since the flow does not buffer a port under case
# analysis.
set core_mux [$block findInst u_clock_reset.u_core_mux.u_ao22]
lassign [$core_mux getLocation] x y
set loads [list [$core_mux findITerm A1]]
foreach name $::markhor_divider_flops {
  lappend loads [[$block findInst $name] findITerm CLK]
}
add_buffer BUFx12_ASAP7_75t_SL markhor_trunk [[$core_mux findITerm A1] getNet] $loads $x $y
set scan_loads {}
foreach mux {core half qtr reg} {
  lappend scan_loads [[$block findInst u_clock_reset.u_${mux}_mux.u_ao22] findITerm B1]
}
add_buffer BUFx12_ASAP7_75t_SL markhor_scan_trunk [[lindex $scan_loads 0] getNet] $scan_loads $x $y
puts "markhor trunk: core mux and [llength $::markhor_divider_flops] dividers on markhor_trunk"

# clock gate feed
# The builder puts the clock gates of a domain on a macro tree of their own
# (three BUFx12 levels for the 26 gates of clk_core) and then pads the
# register tree with delay buffers to match the gated branches (delaybuf and
# clkbuf_regs, 58 ps on every ungated clk_core register). The gates are moved
# onto a feed buffer on the mux output, the macro tree is removed, and the
# padding ahead of the register tree is taken out. Balancing is done below, on
# whichever branch is then early.
set gate_feeds {}
foreach root_name {clk_core_g clk_half clk_qtr} {
  set root [$block findNet $root_name]
  set gates {}
  foreach net [concat [list $root] [lmap entry [tree_nets $root] {lindex $entry 0}]] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend gates $iterm
      }
    }
  }
  # One BUFx16f at the gates' centroid drives them all. A BUFx12 took 63 ps
  # at the 66 fF of clk_core and gave the gates an 84 ps slew. A feed for
  # each group of nearby gates put several long wires on the mux output and
  # made every branch of clk_core 60 ps later.
  set sum_x 0
  set sum_y 0
  foreach iterm $gates {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $gates]
  set feeds [list [add_buffer BUFx16f_ASAP7_75t_SL markhor_gate_feed_$root_name $root $gates \
    [expr {$sum_x / $count}] [expr {$sum_y / $count}]]]
  set removed [remove_dead_buffers $root]
  set padding 0
  foreach entry [tree_nets $root] {
    set inst [[lindex $entry 1] getInst]
    if {[regexp {^(delaybuf_|clkbuf_regs_)} [$inst getName]]} {
      bypass_buffer $inst
      incr padding
    }
  }
  dict set gate_feeds $root_name $feeds
  puts "markhor gate feed: [llength $feeds] feeds on $root_name, $removed tree buffers and $padding padding buffers removed"
}
# leaf buffers at their sinks
# In the small gated trees the builder leaves a branch-point buffer where the
# H-tree put it, not where its registers are: on the placed route_3 tree the
# leaf of u_loss_jitter.outcome_clk sat 32.7 um from the centroid of its 15
# registers, and its far pins had 62.4 ps of clock slew at TT (limit 60). A
# tree buffer whose loads are all registers (dummy loads aside) moves to its
# registers' centroid when it is more than 5 um from it; the next detailed
# placement legalises it.
set leaf_moves 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || ![is_clock_buffer $inst]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  set count 0
  set sum_x 0
  set sum_y 0
  set leaf 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[is_dummy_load $load]} continue
    if {![regexp {^(DFF|SDF|DLL)} [[$load getMaster] getName]]} {
      set leaf 0
      break
    }
    lassign [$load getLocation] x y
    incr count
    incr sum_x $x
    incr sum_y $y
  }
  if {!$leaf || !$count} continue
  set centre_x [expr {$sum_x / $count}]
  set centre_y [expr {$sum_y / $count}]
  lassign [$inst getLocation] x y
  if {abs($x - $centre_x) + abs($y - $centre_y) <= [dbu 5.0]} continue
  $inst setLocation $centre_x $centre_y
  $inst setPlacementStatus PLACED
  incr leaf_moves
}
puts "markhor leaf buffers: $leaf_moves moved to their registers' centroid"

# state loop leaves
# The state loop (departure_c6 to base_start_c5 and back) is 56 registers in
# a patch of about 40 x 23 um, which the builder spread over 27 leaf nets of
# two subtrees. On route_5 the capturing registers were clocked up to 60 ps
# before the launching ones. They get leaf buffers of their own, of at most
# 20 registers each. The capturing registers hang from the parent net that
# already clocks most of the loop, and the launching ones from the net one
# level above it, so that departure_c6 is clocked one tree level (about
# 30 ps) before base_start_c5 on purpose: the loop lost 40 ps from the tree
# step to global routing on route_6, and the paths out of base_start_c5 have
# hundreds of ps to spare. This takes nothing from the insertion delay.
proc loop_registers {patterns} {
  set found {}
  foreach pattern $patterns {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match $pattern [string map {\\ {}} [$inst getName]]] &&
          [$inst findITerm CLK] ne "NULL"} {
        lappend found $inst
      }
    }
  }
  if {![llength $found]} { error "no state loop registers match $patterns" }
  return [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
  }}} $found]
}
proc loop_leaves {registers driver_net prefix} {
  set group_count [expr {int(ceil([llength $registers] / 20.0))}]
  set group_size [expr {int(ceil([llength $registers] / double($group_count)))}]
  for {set group 0} {$group < $group_count} {incr group} {
    set members [lrange $registers [expr {$group * $group_size}] [expr {($group + 1) * $group_size - 1}]]
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    add_buffer [lindex $::env(CTS_BUF_LIST) 0] ${prefix}_$group $driver_net \
      [lmap inst $members {$inst findITerm CLK}] \
      [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
  }
  return $group_count
}
set loop_launch [loop_registers $::env(MARKHOR_LOOP_LAUNCH)]
set loop_capture [loop_registers $::env(MARKHOR_LOOP_CAPTURE)]
set parents {}
foreach inst [concat $loop_launch $loop_capture] {
  set leaf [net_driver [[$inst findITerm CLK] getNet]]
  dict incr parents [[[$leaf getInst] findITerm A] getNet]
}
set loop_parent ""
dict for {net count} $parents {
  if {$loop_parent eq "" || $count > [dict get $parents $loop_parent]} { set loop_parent $net }
}
set loop_grandparent [[[[net_driver $loop_parent] getInst] findITerm A] getNet]
set capture_leaves [loop_leaves $loop_capture $loop_parent markhor_loop_capture]
set launch_leaves [loop_leaves $loop_launch $loop_grandparent markhor_loop_launch]
set removed [remove_dead_buffers [$block findNet clk_core_g]]
puts "markhor state loop: [llength $loop_capture] capturing registers on $capture_leaves leaf buffers from [$loop_parent getName], [llength $loop_launch] launching ones on $launch_leaves from [$loop_grandparent getName] ([dict size $parents] parents before), $removed tree buffers removed"

# leaf buffer size
# Every leaf of the tree came out a BUFx12, which drives a leaf of about nine
# registers with room to spare. The leaf buffers drew 3.03 of the 9.95 mW of
# Release 1.2's standard cells at TT, most of it internal. A leaf whose load is
# light takes MARKHOR_LEAF_BUFFER (a BUFx6f) instead, ahead of the balancing
# below. On the tree of route_7 the BUFx6f cut a leaf's power at SS from 4.2
# to 2.3 uW.
# route_8 chose the leaves by register count (at most 24) and its routed tree
# had 92 ps of clock slew at TT on four pins and a 54.2 ps leaf behind the
# gate of recirculation entry 12: a spread leaf is mostly wire. The load is
# now estimated as the registers' clock pins (0.46 fF each at SS) and the
# wire of a rectilinear spanning tree over the buffer and its registers at
# the clock wire's 0.172 fF/um (M5, the platform's RC). The BUFx6f is taken
# only up to MARKHOR_LEAF_MAX_LOAD fF: up to about 23 fF it is no slower at SS
# than the BUFx12 (32.3 against 31.4 ps at 23 fF) and its slew at TT stays
# near 30 ps, so a routed wire of twice the estimate stays under the 60 ps
# limit. The state loop's own leaves keep the BUFx12, since their skew is set
# on purpose for the slowest path of the block.
proc spanning_length {points} {
  # Prim's algorithm on Manhattan distance, in um
  set total 0.0
  set inside [list [lindex $points 0]]
  set outside [lrange $points 1 end]
  set best {}
  foreach point $outside {
    lassign $point x y
    lassign [lindex $inside 0] x0 y0
    lappend best [expr {abs($x - $x0) + abs($y - $y0)}]
  }
  while {[llength $outside]} {
    set pick 0
    set pick_distance [lindex $best 0]
    for {set k 1} {$k < [llength $best]} {incr k} {
      if {[lindex $best $k] < $pick_distance} {
        set pick $k
        set pick_distance [lindex $best $k]
      }
    }
    set total [expr {$total + $pick_distance}]
    lassign [lindex $outside $pick] px py
    set outside [lreplace $outside $pick $pick]
    set best [lreplace $best $pick $pick]
    for {set k 0} {$k < [llength $outside]} {incr k} {
      lassign [lindex $outside $k] x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$distance < [lindex $best $k]} { lset best $k $distance }
    }
  }
  return $total
}
set leaf_swaps 0
set leaf_kept 0
set leaf_master [[ord::get_db] findMaster $::env(MARKHOR_LEAF_BUFFER)]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "BUFx12_ASAP7_75t_SL"} continue
  if {![string match clkbuf_* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  lassign [$inst getLocation] x y
  set points [list [list [microns $x] [microns $y]]]
  set count 0
  set leaf 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[is_dummy_load $load]} continue
    if {![regexp {^(DFF|SDF|DLL)} [[$load getMaster] getName]]} {
      set leaf 0
      break
    }
    lassign [$load getLocation] x y
    lappend points [list [microns $x] [microns $y]]
    incr count
  }
  if {!$leaf || !$count} continue
  set wire [spanning_length $points]
  set load [expr {0.46 * $count + 0.172 * $wire}]
  if {$load > $::env(MARKHOR_LEAF_MAX_LOAD)} {
    incr leaf_kept
    puts [format "markhor leaf buffers: %s kept, %d registers, %.1f um, %.1f fF" \
      [$inst getName] $count $wire $load]
    continue
  }
  $inst swapMaster $leaf_master
  incr leaf_swaps
}
puts "markhor leaf buffers: $leaf_swaps to $::env(MARKHOR_LEAF_BUFFER), $leaf_kept kept over $::env(MARKHOR_LEAF_MAX_LOAD) fF"

# branch balance
# Every gated branch and the ungated register tree of a domain should reach
# their registers at about the same mean time. A BUFx2 goes ahead of each
# branch that is early by more than 15 ps on the latest, one at a time with
# the arrivals estimated again, since a chain in front of a branch head is
# slower than its buffers alone: on route_5 the three BUFx2 of the ungated
# clk_qtr branch took 94.6 ps where 66 were counted, and set its crossing skew.
proc register_arrivals {} {
  estimate_parasitics -placement
  set_propagated_clock [all_clocks]
  sta::worst_slack_cmd max
  set arrivals {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      if {[dict exists $corners slow]} {
        dict set arrivals [sta::get_full_name $pin] [sta::time_sta_ui [dict get $corners slow]]
      }
    }
  }
  return $arrivals
}
proc mean_of {names arrivals} {
  set sum 0.0
  set count 0
  foreach name $names {
    if {![dict exists $arrivals $name]} continue
    set sum [expr {$sum + [dict get $arrivals $name]}]
    incr count
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

# each branch as its head pin on the root or feed net, with its registers
set branch_heads {}
dict for {root_name feeds} $gate_feeds {
  set root [$block findNet $root_name]
  foreach entry [tree_nets $root] {
    set inst [[lindex $entry 1] getInst]
    if {[[$inst findITerm A] getNet] eq $root && [lsearch -exact $feeds $inst] < 0} {
      dict lappend branch_heads $root_name [list [$inst findITerm A] [tree_registers [lindex $entry 0]]]
    }
  }
  foreach feed $feeds {
    foreach iterm [[[$feed findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set gclk [[[$iterm getInst] findITerm GCLK] getNet]
      dict lappend branch_heads $root_name [list $iterm [tree_registers $gclk]]
    }
  }
}
set delay_step 0
for {set round 0} {$round < 8} {incr round} {
  set arrivals [register_arrivals]
  set added 0
  dict for {root_name heads} $branch_heads {
    set means [lmap head $heads {mean_of [lindex $head 1] $arrivals}]
    set latest [tcl::mathfunc::max {*}$means]
    set moved {}
    foreach head $heads mean $means {
      lassign $head iterm registers
      if {$latest - $mean >= 15.0} {
        lassign [[$iterm getInst] getLocation] x y
        set buffer [add_buffer BUFx2_ASAP7_75t_L markhor_branch_delay_$delay_step [$iterm getNet] [list $iterm] $x $y]
        set iterm [$buffer findITerm A]
        incr delay_step
        incr added
      }
      lappend moved [list $iterm $registers]
      puts [format "markhor branch round %d: %s %.1f ps of %.1f" $round [iterm_name $iterm] $mean $latest]
    }
    dict set branch_heads $root_name $moved
  }
  if {!$added} break
}
puts "markhor branch: $delay_step delay buffers"
detailed_placement

# root delay
# The divided clocks pass the divider flop ahead of their mux, so the core
# clock is early by about one clock-to-output less a tree level. Buffers go on
# the functional input of the earlier mux until the mean slow-corner arrivals
# of the three related clocks lie within one buffer of each other. Every
# buffer on the core mux adds to the core insertion, which has less room
# (350 ps) than the crossing skew (80 ps) has; balanced to half a buffer, the
# core came out at 352.8 ps on placement estimates.
estimate_parasitics -placement
set_propagated_clock [all_clocks]
report_clock_latency -clocks {clk_core clk_half clk_qtr}
set mux_inputs [dict create \
  clk_core u_clock_reset.u_core_mux.u_ao22/A1 \
  clk_half u_clock_reset.u_half_mux.u_ao22/A1 \
  clk_qtr u_clock_reset.u_qtr_mux.u_ao22/A1]
# A buffer on the core mux is held back when it would take the latest clk_core
# register past MARKHOR_ROOT_CORE_LATEST ps (20 ps counted for the BUFx2, as
# measured in this loop): on the clean-checkout placement of fdd09cf the
# balance put three buffers there and the clock report read 351.0 ps of
# clk_core insertion on the tree step's database.
proc latest_register_arrival {clock} {
  set latest 0.0
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    if {[dict exists $corners slow]} {
      set latest [expr {max($latest, [sta::time_sta_ui [dict get $corners slow]])}]
    }
  }
  return $latest
}
set step 0
for {set round 0} {$round < 16} {incr round} {
  set means {}
  dict for {clock pin} $mux_inputs {
    dict set means $clock [mean_clock_arrival $clock slow]
  }
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  puts "markhor root delay round $round: [dict map {clock mean} $means {format %.1f $mean}]"
  set added 0
  dict for {clock mean} $means {
    if {$latest - $mean < 25.0} continue
    if {$clock eq "clk_core"} {
      set core_latest [latest_register_arrival clk_core]
      if {$core_latest + 20.0 > $::env(MARKHOR_ROOT_CORE_LATEST)} {
        puts [format "markhor root delay round %d: clk_core held, latest register at %.1f ps" $round $core_latest]
        continue
      }
    }
    lassign [split [dict get $mux_inputs $clock] /] mux pin
    set load [[$block findInst $mux] findITerm $pin]
    lassign [[$load getInst] getLocation] x y
    add_buffer BUFx2_ASAP7_75t_L markhor_root_delay_$step [$load getNet] [list $load] $x $y
    incr step
    incr added
  }
  if {!$added} break
  estimate_parasitics -placement
}
puts "markhor root delay: $step buffers"
detailed_placement
estimate_parasitics -placement

# memory clock pins
# Each memory clock pin is fed by a short chain of BUFx12 from the tree net
# whose arrival, plus the chain, comes closest to the mean arrival of the
# clock's registers. The first buffer sits at the tap, so that the tree net
# carries no extra wire, and the others are spread up to the memory. A BUFx4
# at the pin on the parent of the nearest leaf had left up to 130 um of wire
# on a level-5 net and the memories 50 to 80 ps behind their flops. The taps
# are chosen once the roots are balanced, and a memory that lands more than
# 15 ps off its target is tapped again with that error taken off the target:
# the far source memories came out 65 to 95 ps late on the first estimate.
set ::markhor_memory_hop 50.0
set ::markhor_memory_stage 32.0
proc memory_tap {iterm root clock target} {
  set pin_box [$iterm getBBox]
  set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set pin_y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set best {}
  # The mux output is a tap too, since the far source memories found no tree
  # net early enough once the delay chains were barred. Its first chain buffer
  # sits at the mux: a tap wire there had slowed the whole domain (clk_qtr mux
  # 58 ps at 14 fF).
  foreach candidate [concat [list [list $root [net_driver $root]]] [tree_nets $root]] {
    lassign $candidate net driver
    # A tap on a gate feed slows every gated branch.
    if {[string match markhor_gate_feed_* [[$driver getInst] getName]]} continue
    # Memory chains and balancing delays are no taps.
    if {[regexp {^markhor_(memory_clock|branch_delay|root_delay)_} [[$driver getInst] getName]]} continue
    lassign [[$driver getInst] getLocation] x y
    set x [microns $x]
    set y [microns $y]
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    set stages [expr {$distance < 20.0 ? 1 : 1 + int(ceil($distance / $::markhor_memory_hop))}]
    set estimate [expr {[pin_arrival [iterm_name $driver] $clock] + $stages * $::markhor_memory_stage}]
    set score [expr {abs($estimate - $target)}]
    if {![llength $best] || $score < [lindex $best 0] - 1.0 ||
        ($score < [lindex $best 0] + 1.0 && $distance < [lindex $best 3])} {
      set best [list $score $net $estimate $distance $stages $x $y $pin_x $pin_y]
    }
  }
  return [lrange $best 1 end]
}
proc memory_chain {iterm tap index} {
  lassign $tap net estimate distance stages x0 y0 x1 y1
  set buffers {}
  for {set k 1} {$k <= $stages} {incr k} {
    # The first buffer sits at the tap, then along x and along y to the pin.
    set along [expr {$stages == 1 ? $distance : $distance * ($k - 1) / ($stages - 1)}]
    set step_x [expr {min($along, abs($x1 - $x0))}]
    set x [expr {$x0 + ($x1 > $x0 ? $step_x : -$step_x)}]
    set step_y [expr {$along - $step_x}]
    set y [expr {$y0 + ($y1 > $y0 ? $step_y : -$step_y)}]
    set buffer [add_buffer BUFx12_ASAP7_75t_SL markhor_memory_clock_${index}_$k $net [list $iterm] [dbu $x] [dbu $y]]
    lappend buffers $buffer
    set net [[$buffer findITerm Y] getNet]
  }
  return $buffers
}
estimate_parasitics -placement
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max
set chains {}
set index 0
foreach entry $::markhor_memory_clocks {
  lassign $entry inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set root [$block findNet $net_name]
  set clock [lindex [dict keys [::clock_arrival::at_vertex \
    [lindex [[sta::find_pin [iterm_name [net_driver $root]]] vertices] 0] rise]] 0]
  set target [mean_clock_arrival $clock slow]
  set tap [memory_tap $iterm $root $clock $target]
  lassign $tap net estimate distance stages
  puts [format "markhor memory clock: %s/%s on %s, %.1f um, %d buffers, %.1f ps for %.1f" \
    $inst_name $pin_name [$net getName] $distance $stages $estimate $target]
  lappend chains [list $iterm $root $clock $target $estimate [memory_chain $iterm $tap $index]]
  incr index
}
detailed_placement
estimate_parasitics -placement
sta::worst_slack_cmd max
set retapped 0
foreach chain $chains {
  lassign $chain iterm root clock target estimate buffers
  set arrival [pin_arrival [iterm_name $iterm] $clock]
  if {abs($arrival - $target) <= 15.0} continue
  set tap [memory_tap $iterm $root $clock [expr {$target - ($arrival - $estimate)}]]
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  memory_chain $iterm $tap $index
  incr index
  incr retapped
  puts [format "markhor memory clock: %s at %.1f ps for %.1f, tapped again on %s with %d buffers" \
    [iterm_name $iterm] $arrival $target [[lindex $tap 0] getName] [lindex $tap 3]]
}
puts "markhor memory clock: $retapped tapped again"
# One chain head a tap net
# Each chain's first buffer sits at its tap, so a tree net that several
# memories chose carried one BUFx12 input for each: on the first tree of the
# current placement the level-1 net clknet_1_0_0 took eight chain heads (the
# read and write clocks of four state memories), 30.8 fF against 16.0 fF on
# its sibling, and every register below it came about 11 ps later, which set
# the latest clk_core register and the worst setup path. The chains that start
# on one net now share the first of their heads, which drives the second
# buffers of the others.
set heads {}
foreach inst [$block getInsts] {
  if {![regexp {^markhor_memory_clock_\d+_1$} [$inst getName]]} continue
  dict lappend heads [[[$inst findITerm A] getNet] getName] $inst
}
set merged 0
dict for {net_name insts} $heads {
  if {[llength $insts] < 2} continue
  set keep [lindex $insts 0]
  set keep_net [[$keep findITerm Y] getNet]
  foreach inst [lrange $insts 1 end] {
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $inst} continue
      $iterm disconnect
      $iterm connect $keep_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr merged
  }
  puts "markhor memory clock: [llength $insts] chain heads on $net_name share [$keep getName]"
}
puts "markhor memory clock: $merged chain heads merged"
detailed_placement
estimate_parasitics -placement

# scan branch delay
# In shift mode clk_scan enters all four muxes at about the same time, so each
# tree's latency behind its mux decides where its registers are clocked. The
# clk_reg tree is about 190 ps shorter than the core tree, which made every
# path from a clk_reg register into the core half a hold miss in shift mode
# (and the reg_ outputs early against the tester). Buffers go on the scan
# input of each shorter tree's mux until the trees' latencies behind the muxes
# lie within half a buffer of each other. Functional mode does not pass
# these inputs.
set scan_muxes [dict create clk_core core clk_half half clk_qtr qtr clk_reg reg]
set behind {}
dict for {clock mux} $scan_muxes {
  set tree [expr {[mean_clock_arrival $clock slow] - [pin_arrival u_clock_reset.u_${mux}_mux.u_ao22/Y $clock]}]
  dict set behind $clock $tree
}
puts "markhor scan trees behind the muxes: [dict map {clock tree} $behind {format %.1f $tree}]"
set longest [tcl::mathfunc::max {*}[dict values $behind]]
set scan_step 0
dict for {clock mux} $scan_muxes {
  set load [[$block findInst u_clock_reset.u_${mux}_mux.u_ao22] findITerm B1]
  lassign [[$load getInst] getLocation] x y
  set short [expr {$longest - [dict get $behind $clock]}]
  # BUFx2 with one load and no wire, at SS
  set count [expr {int(round($short / 25.0))}]
  for {set i 0} {$i < $count} {incr i} {
    add_buffer BUFx2_ASAP7_75t_L markhor_scan_delay_$scan_step [$load getNet] [list $load] $x $y
    incr scan_step
  }
  puts [format "markhor scan delay: %s %.1f ps short, %d buffers" $clock $short $count]
}
detailed_placement

# constraints after the tree
# Port budgets count from the mean clock arrival at the registers, which exists
# only now, so the committed SDC is read again before repair.
set ::clock_tree_built 1
read_sdc $::env(MARKHOR_SDC)

# As in placement, scan_en stays free so that the shift paths get hold repair.
unset_case_analysis [get_ports scan_en]

# useful skew on the state loop (flow/useful_skew.tcl)
estimate_parasitics -placement
source $::env(FLOW_DIR)/useful_skew.tcl
if {[markhor_useful_skew]} {
  detailed_placement
}

# registers at the worst paths in SLVT (flow/setup.tcl)
estimate_parasitics -placement
markhor_critical_registers $::env(MARKHOR_REGISTER_SLVT_MARGIN)

# repair
# A net with many loads left 27 pins at FF up to 0.329 ns of slew on route_4
# (a BUFx10 placement buffer driving 94 loads of the register port's request
# address). A fanout limit makes repair_design split such nets ahead of the
# setup repair; it is a flow setting, not a constraint of the sign-off.
set ::markhor_max_fanout 32
set_max_fanout $::markhor_max_fanout [current_design]
estimate_parasitics -placement
repair_design_helper
# Setup only here. Hold follows in flow/hold.tcl, in sessions of their own,
# so that the tree step's database shows setup before any hold buffer.
estimate_parasitics -placement
repair_timing_helper -setup
estimate_parasitics -placement
repair_design_helper
detailed_placement
check_placement -verbose

# summary
estimate_parasitics -placement
report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min
report_tns
