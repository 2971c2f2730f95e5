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
# left open on the first try). A change with new cells needs the router
# again, so hold and slew are mended in the detailed-routing session
# (flow/route_eco.tcl) and only reported here.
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

file delete $spef
