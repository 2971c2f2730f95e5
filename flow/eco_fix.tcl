# Clock delays and hold buffers on the routed database, at the fast corner
#
# make eco-fix runs this after flow/eco_apply.tcl with CORNERS=fast, on
# 5_2_route.odb and the functional SDC with scan_en free, so that the scan
# inputs are timed against the functional trees as the sign-off's functional
# mode times them.
# route_4 missed hold at FF by 1.75 ps at 13 scan inputs that had +10 ps on
# placement estimates, and threshold-voltage swaps found only 2 cells to slow.
# Global routing repairs setup alone (flow/grt_setup_only.tcl), so what
# routing took from hold is mended here, one endpoint at a time:
#   - the routed nets are extracted (flow/eco_load.tcl);
#   - the clock delays that flow/eco.tcl chose (5_eco_skew.txt) are built
#     first, so that the hold search sees them;
#   - an endpoint under MARKHOR_ECO_FIX_HOLD_MARGIN ps of hold slack gets a
#     delay cell in front of its own pin, if flow/eco.tcl found at least
#     MARKHOR_ECO_FIX_SETUP_ROOM ps of setup slack there at SS, or no setup
#     check at all (a scan input with scan_en at 0); this session cannot see
#     the slow corner, and a hold repair at the fast corner alone took setup
#     at SS from -13.6 to -105.8 ps after the tree on route_5;
#   - the cell grows from BUFx2 to HB1xp67 and to two cells until the
#     endpoint meets the margin, the new nets counted without wires;
#   - every other cell is LOCKED while the detailed placer places the new
#     ones, the wires of the nets whose pins changed are destroyed, and the
#     global and detailed routers route them.
# The database is written as 5_2_route.odb, with the cells added listed in
# 5_eco_fix.txt. An endpoint left under the margin is listed in the log.
# On route_5 the detailed routing here reported 673,427 markers a third of the
# way through its first pass and was stopped, so make route leaves this out.
source $::env(FLOW_DIR)/eco_load.tcl
markhor_eco_load 5_2_route.odb $::env(RESULTS_DIR)/markhor_func.sdc fast
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]
set spef $::markhor_spef
if {[llength $::env(CORNERS)] != 1 || $::env(CORNERS) ne "fast"} {
  error "eco fix: the fast corner alone, not $::env(CORNERS)"
}

proc markhor_fix_report {label} {
  puts "markhor eco fix $label"
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_worst_slack -max -digits 1
  puts "markhor eco fix $label: [sta::max_slew_violation_count] slew misses"
  report_checks -path_delay min -group_path_count 20 -format end
}
markhor_fix_report before

# endpoints under the margin, and their setup room at SS
set room {}
set file [open $::env(RESULTS_DIR)/5_eco_hold_room.txt]
foreach line [split [string trim [read $file]] \n] {
  if {$line ne ""} { dict set room {*}$line }
}
close $file
proc markhor_hold_ends {} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
                      -slack_max $::env(MARKHOR_ECO_FIX_HOLD_MARGIN)] {
    dict set ends [get_full_name [$path_end pin]] [get_property $path_end slack]
  }
  return $ends
}
set ends [markhor_hold_ends]
puts "markhor eco fix: [dict size $ends] endpoints under $::env(MARKHOR_ECO_FIX_HOLD_MARGIN) ps of hold slack"
set delays {}
set file [open $::env(RESULTS_DIR)/5_eco_skew.txt]
foreach line [split [string trim [read $file]] \n] {
  if {$line ne ""} { dict set delays {*}[lrange $line 0 0] [lrange $line 1 2] }
}
close $file
set out [open $::env(RESULTS_DIR)/5_eco_fix.txt w]
if {![dict size $ends] && ![dict size $delays]} {
  close $out
  file delete $spef
  write_db $::env(RESULTS_DIR)/5_2_route.odb
  return
}

# every placed cell locked, so that the detailed placer moves only new ones
set status {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set status [$inst getName] PLACED
    $inst setPlacementStatus LOCKED
  }
}
source $::env(FASTROUTE_TCL)
global_route -start_incremental
est::set_parasitics_src placement

# One delay cell at a time in front of each endpoint pin. The cells are
# built in the database, as in the tree step, since insert_buffer stops with
# EST-0104 once parasitics are in; a new net has no wire parasitics until it
# is routed and extracted below.
proc markhor_add_delay {master name net iterm x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $iterm disconnect
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  $iterm connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}
set added {}

# clock delays chosen by flow/eco.tcl: a chain of one or two LVT BUFx2 for
# the chosen registers of each leaf net, at their centroid
set groups {}
dict for {name figures} $delays {
  lassign $figures count net
  dict lappend groups [list $net $count] $name
}
set step 0
dict for {group names} $groups {
  lassign $group net_name count
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { error "eco fix: no clock net $net_name" }
  set pins {}
  set sum_x 0
  set sum_y 0
  foreach name $names {
    set inst [$block findInst $name]
    set pin [$inst findITerm CLK]
    if {[$pin getNet] ne $net} { error "eco fix: $name is not on $net_name" }
    lappend pins $pin
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $pins]}]
  set y [expr {$sum_y / [llength $pins]}]
  set driver $net
  for {set i 0} {$i < $count} {incr i} {
    set cell markhor_eco_skew_$step
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $cell]
    set output [odb::dbNet_create $block ${cell}_clock]
    $output setSigType CLOCK
    [$inst findITerm A] connect $driver
    [$inst findITerm Y] connect $output
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend added $cell
    set driver $output
    incr step
  }
  foreach pin $pins {
    $pin disconnect
    $pin connect $driver
  }
  puts "markhor eco fix: [llength $pins] registers on $net_name clocked later by $count buffers"
}

set delay_cells {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R}
set step 0
set done {}
# A cell in front of one load speeds the others on its net, so the search
# runs again, up to three rounds, for endpoints not yet given a cell.
# The first round already sees the clock delays.
for {set round 0} {$round < 3} {incr round} {
  set ends [markhor_hold_ends]
  set left {}
  set new 0
  dict for {name slack} $ends {
    if {[dict exists $done $name]} {
      lappend left [format "%s: %.1f ps after its cells" $name [get_property [sta::find_pin $name] slack_min]]
      continue
    }
    dict set done $name 1
    if {![dict exists $room $name]} {
      lappend left "$name: no setup figure from the slow corner"
      continue
    }
    set setup [dict get $room $name]
    if {$setup eq "port"} {
      lappend left "$name: an output port"
      continue
    }
    if {$setup ne "none" && $setup < $::env(MARKHOR_ECO_FIX_SETUP_ROOM)} {
      lappend left [format "%s: %.1f ps of setup slack at SS" $name $setup]
      continue
    }
    set pin [sta::find_pin $name]
    set iterm [sta::sta_to_db_pin $pin]
    lassign [[$iterm getInst] getLocation] x y
    # BUFx2, then HB1xp67, then a second HB1xp67
    set inserted {}
    foreach move {add grow add} {
      if {[llength $inserted] && [get_property $pin slack_min] >= $::env(MARKHOR_ECO_FIX_HOLD_MARGIN)} break
      if {$move eq "grow"} {
        set inst [$block findInst [lindex $inserted end]]
        $inst swapMaster [[ord::get_db] findMaster [lindex $delay_cells 1]]
        continue
      }
      set cell markhor_eco_hold_$step
      set master [lindex $delay_cells [expr {[llength $inserted] ? 1 : 0}]]
      markhor_add_delay $master $cell [$iterm getNet] $iterm $x $y
      lappend inserted $cell
      incr step
    }
    set after [get_property $pin slack_min]
    if {$after < $::env(MARKHOR_ECO_FIX_HOLD_MARGIN)} {
      lappend left [format "%s: %.1f ps after %d cells" $name $after [llength $inserted]]
    }
    lappend added {*}$inserted
    incr new [llength $inserted]
  }
  puts "markhor eco fix: round $round, [dict size $ends] endpoints under the margin, $new cells added"
  if {!$new} break
}
puts "markhor eco fix: [llength $added] cells added"
foreach line $left {
  puts "markhor eco fix: left $line"
}
if {![llength $added]} {
  dict for {name placement} $status {
    [$block findInst $name] setPlacementStatus $placement
  }
  close $out
  file delete $spef
  write_db $::env(RESULTS_DIR)/5_2_route.odb
  return
}
detailed_placement
dict for {name placement} $status {
  [$block findInst $name] setPlacementStatus $placement
}

# the new cells' nets lose their old wires
set touched {}
foreach name $added {
  set inst [$block findInst $name]
  puts $out [list $name [[$inst getMaster] getName] {*}[$inst getLocation]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
close $out
set wires 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wires
  }
}
puts "markhor eco fix: [dict size $touched] nets touched, $wires wires destroyed"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_fix.rpt

set arguments [list -output_drc $::env(REPORTS_DIR)/5_eco_fix_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)] && $::env(OR_SEED) ne ""} { lappend arguments -or_seed $::env(OR_SEED) }
detailed_route {*}$arguments
if {![design_is_routed]} { error "eco fix: unrouted nets after detailed routing" }
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_fix_antennas.log

# the same extraction again, on the new wires
file delete $spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
markhor_fix_report after
file delete $spef
write_db $::env(RESULTS_DIR)/5_2_route.odb
