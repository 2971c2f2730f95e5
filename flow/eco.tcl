# Engineering change on the routed database: threshold-voltage swaps
#
# Make runs this after detailed routing with the slow corner alone, on
# 5_2_route_drt.odb and the functional SDC. The last repair of the flow ran on
# global-route parasitics, so the routed nets are extracted here with the
# kit's rules and setup is repaired on those parasitics by swaps alone. ASAP7's
# LVT, RVT and SLVT cells of one size differ only in their implant layers, so
# a swap moves no pin and the routing stands. The swaps are written to
# 5_eco_swaps.txt and flow/eco_apply.tcl makes them on a fresh copy of the
# database: in this session the resizer's swaps call the global router, which
# crashes (signal 11 in addDirtyNet) unless it is started in incremental
# mode, and then it destroys the wires of the nets it marks dirty (315 nets
# left open on the first try). A change with new cells would need the router
# again, so slew and hold are left to the margins of the repairs ahead of
# routing and only reported here.
source $::env(FLOW_DIR)/eco_load.tcl
markhor_eco_load 5_2_route_drt.odb $::env(RESULTS_DIR)/markhor_func.sdc slow
set block [ord::get_db_block]
set spef $::markhor_spef

proc markhor_report {label} {
  puts "markhor eco $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  puts "markhor eco $label: [sta::max_slew_violation_count] slew misses"
  report_check_types -max_slew -max_capacitance -violators
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay min -group_path_count 5 -format end
}

# Location, orientation and master of every instance, and the pins of every net
proc markhor_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

# The repair must have left every cell and net as it was, but for swaps of a
# master for another threshold voltage of the same size and function.
proc markhor_check_swaps {before} {
  lassign $before cells nets
  set block [ord::get_db_block]
  set swaps {}
  set found 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    incr found
    if {![dict exists $cells $name]} { error "the change added $name" }
    lassign [dict get $cells $name] x y orient master
    lassign [$inst getLocation] now_x now_y
    if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} { error "the change moved $name" }
    set now [[$inst getMaster] getName]
    if {$now eq $master} continue
    regsub {_(L|R|SL)$} $master {} old_base
    regsub {_(L|R|SL)$} $now {} new_base
    if {$old_base ne $new_base} { error "the change resized $name from $master to $now" }
    lappend swaps [list $name $now]
  }
  if {$found != [dict size $cells]} { error "the change removed cells" }
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] ne [lsort $pins]} { error "the change reconnected $name" }
  }
  puts "markhor eco: [llength $swaps] threshold-voltage swaps, no cell moved or added"
  return $swaps
}

# Nets of swapped cells are estimated from their placement; the others keep
# their extracted parasitics.
est::set_parasitics_src placement
markhor_report before

global_route -start_incremental
set before [markhor_snapshot]
# Hold cells stay as they are. The swap takes an HB4xp67 for a BUFx4 of
# another threshold voltage as a cell of the same footprint (route_5).
set hold_cells [get_cells -quiet -filter "ref_name =~ HB*"]
if {[llength $hold_cells]} { set_dont_touch $hold_cells }
repair_timing -setup -setup_margin $::env(MARKHOR_ECO_SETUP_MARGIN) -sequence vt_swap -match_cell_footprint \
  -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_buffering -skip_buffer_removal -skip_last_gasp \
  -repair_tns 100 -verbose
if {[llength $hold_cells]} { unset_dont_touch $hold_cells }
puts "markhor eco: [llength $hold_cells] hold cells held"

# hold
# Cells on the fast corner's hold misses (flow/eco_hold.tcl) go to RVT where
# the slow corner's setup slack at their output can pay for it.
set hold_swaps 0
foreach mode {func shift} {
  set file [open $::env(RESULTS_DIR)/5_eco_hold_$mode.txt]
  foreach line [split [read $file] \n] {
    if {$line eq ""} continue
    lassign $line name cell
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "no cell $name" }
    set master [[$inst getMaster] getName]
    if {![regsub {_(L|SL)$} $master {_R} slower]} continue
    # Logic and repair cells have plain names; the rare bracketed one is left.
    if {[string first {[} $name] >= 0} continue
    set slack 1e30
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
      set slack [expr {min($slack, [get_property $pin slack_max])}]
    }
    if {$slack < $::env(MARKHOR_ECO_HOLD_SETUP_SLACK)} continue
    $inst swapMaster [[ord::get_db] findMaster $slower]
    incr hold_swaps
  }
  close $file
}
puts "markhor eco: $hold_swaps cells of hold paths to RVT"

set swaps [markhor_check_swaps $before]
report_worst_slack -max -digits 1
report_tns -digits 1
set file [open $::env(RESULTS_DIR)/5_eco_swaps.txt w]
foreach swap $swaps {
  puts $file $swap
}
close $file

# setup slack at SS, after the swaps, of the endpoints that miss hold at FF,
# for flow/eco_fix.tcl; an endpoint without a setup check here (a scan input,
# with scan_en at 0) reads none
set room [open $::env(RESULTS_DIR)/5_eco_hold_room.txt w]
set pins {}
foreach mode {func shift} {
  set file [open $::env(RESULTS_DIR)/5_eco_hold_ends_$mode.txt]
  foreach name [split [string trim [read $file]] \n] {
    if {$name ne ""} { dict set pins $name 1 }
  }
  close $file
}
foreach name [dict keys $pins] {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    # an output port
    puts $room [list $name port]
    continue
  }
  set slack [get_property $pin slack_max]
  if {$slack eq "INF" || abs($slack) > 1e20} { set slack none }
  puts $room [list $name $slack]
}
puts "markhor eco: setup slack at SS of [dict size $pins] hold endpoints written"

# clock delays
# The misses left after the swaps are on clk_core registers clocked up to
# 60 ps before the ones that launch into them, while the paths out of them
# have hundreds of ps to spare (route_5 at global route: offset_c6 650 ps,
# base_start_c5 574 ps). Such a register gets its clock later by one or two
# BUFx2 (about 25 ps each at SS, 12 at FF), placed and routed by
# flow/eco_fix.tcl, when the worst path out of it keeps
# MARKHOR_ECO_SKEW_OUT_MARGIN ps and its data input keeps
# MARKHOR_ECO_SKEW_HOLD_MARGIN ps of hold slack at FF in both modes. A scan
# input that then misses hold gets its delay cells in flow/eco_fix.tcl, which
# is free to add them since scan inputs have no setup check at speed.
set hold_room {}
foreach mode {func shift} {
  set file [open $::env(RESULTS_DIR)/5_eco_hold_regs_$mode.txt]
  foreach line [split [string trim [read $file]] \n] {
    lassign $line name data scan
    if {[dict exists $hold_room $name]} {
      lassign [dict get $hold_room $name] old_data old_scan
      set data [expr {min($data, $old_data)}]
      set scan [expr {min($scan, $old_scan)}]
    }
    dict set hold_room $name [list $data $scan]
  }
  close $file
}
set step_slow 25.0
set step_fast 12.0
# Path ends do not outlive the next timing query, so their figures are read
# first.
set misses {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
                    -slack_max $::env(MARKHOR_ECO_SKEW_MARGIN)] {
  if {[get_full_name [get_property $path_end endpoint_clock]] ne "clk_core"} continue
  set pin [$path_end pin]
  # flip-flops only: a port, a memory or a clock gate keeps its clock
  if {[string first / [get_full_name $pin]] < 0} continue
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {![regexp {^(SDFH|DFFH)} [[$inst getMaster] getName]]} continue
  set name [get_full_name [$pin instance]]
  if {[dict exists $misses $name]} continue
  dict set misses $name [list [get_property $path_end slack] [$inst getName]]
}
set delays {}
set delayed {}
set skipped {}
dict for {name figures} $misses {
  lassign $figures slack db_name
  set inst [$block findInst $db_name]
  set clock_pin [$inst findITerm CLK]
  set count [expr {int(ceil(($::env(MARKHOR_ECO_SKEW_MARGIN) - $slack) / $step_slow))}]
  set out 1e30
  foreach output [get_pins -of_objects [sta::find_instance $name] -filter "direction == output"] {
    set out [expr {min($out, [get_property $output slack_max])}]
  }
  lassign [expr {[dict exists $hold_room $name] ? [dict get $hold_room $name] : {1e30 1e30}}] hold scan
  set reason ""
  if {![dict exists $hold_room $name]} {
    set reason "no hold figure at FF"
  } elseif {$count > 2} {
    set reason "needs $count buffers"
  } elseif {$out - $count * $step_slow < $::env(MARKHOR_ECO_SKEW_OUT_MARGIN)} {
    set reason [format "%.1f ps out" $out]
  } elseif {$hold - $count * $step_fast < $::env(MARKHOR_ECO_SKEW_HOLD_MARGIN)} {
    set reason [format "%.1f ps of hold at FF" $hold]
  } elseif {$scan - $count * $step_fast < -2 * $step_fast} {
    set reason [format "%.1f ps of scan-input hold at FF" $scan]
  }
  if {$reason ne ""} {
    dict set skipped $name $reason
    puts [format "markhor eco skew: %s setup %.1f ps left, %s" $name $slack $reason]
    continue
  }
  dict set delays $db_name [list $count [[$clock_pin getNet] getName]]
  lappend delayed $name
  puts [format "markhor eco skew: %s setup %.1f ps, out %.1f ps, hold at FF %.1f ps, %d buffers" \
    $name $slack $out $hold $count]
}
set file [open $::env(RESULTS_DIR)/5_eco_skew.txt w]
dict for {name figures} $delays {
  puts $file [list $name {*}$figures]
}
close $file

# the delayed registers' scan inputs, which flow/eco_fix.tcl may slow
foreach name $delayed {
  set slack [get_property [sta::find_pin $name/SI] slack_max]
  if {$slack eq "INF" || abs($slack) > 1e20} { set slack none }
  puts $room [list $name/SI $slack]
}
close $room
puts "markhor eco skew: [dict size $delays] registers to delay, [dict size $skipped] left"
file delete $spef
