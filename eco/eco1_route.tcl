# ECO 1, routing

read_db $::env(RESULTS_DIR)/eco1_groute.odb
source $::env(RESULTS_DIR)/eco1_state.tcl
set block [ord::get_db_block]
set db [ord::get_db]

proc eco_log {text} {
  puts "markhor eco1: $text"
}

# Every signal net is routed again from its guides. Holding the other nets'
# wires left the router blind to corner and end-of-line rules beside them
# (178 violations in the sign-off's routing check, run record ECO 1), and a
# fresh session on the routed wires routes the block again over them
# (route_7). Placement stays as it is.
set changed_nets [llength $route]
set route {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  lappend route [$net getName]
}
eco_log "[llength $route] nets to route from their guides, $changed_nets of them with new or changed pins"

set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/eco1_route_drc.rpt -droute_end_iter 64 -verbose 1 \
  -drc_report_iter_step 5

set file [open $::env(REPORTS_DIR)/eco1_route_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $file]]
close $file
eco_log "$markers markers after detailed routing"
if {$markers} { error "eco1: detailed routing left $markers markers" }

# every net with two pins or more has wires
set open 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr open
    eco_log "no wire on [$net getName]"
  }
}
if {$open} { error "eco1: $open nets without wires after routing" }

# fill: the old filler cells where their sites are free, new ones in the gaps
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set taken {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set row_y [$box yMin]
  for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site_width} {
    dict set taken "$x,$row_y" 1
  }
}
set fill_removed {}
foreach item $fillers {
  lassign $item name master_name x y orient status
  set master [$db findMaster $master_name]
  set free 1
  for {set site_x $x} {$site_x < $x + [$master getWidth]} {incr site_x $site_width} {
    if {[dict exists $taken "$site_x,$y"]} { set free 0 }
  }
  if {!$free} {
    lappend fill_removed $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}
filler_placement -prefix ECO1_FILLER_ $::env(FILL_CELLS)
check_placement -verbose

# figures
set now {}
foreach inst [$block getInsts] {
  dict set now [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
foreach item $fillers {
  lassign $item name master x y
  dict set start $name [list $master $x $y]
}
set new_count 0
set fill_added 0
set moved 0
set resized 0
foreach name [dict keys $now] {
  if {![dict exists $start $name]} {
    if {[string match ECO1_FILLER* $name]} { incr fill_added } else { incr new_count }
    continue
  }
  lassign [dict get $start $name] master x y
  lassign [dict get $now $name] now_master now_x now_y
  if {$master ne $now_master} { incr resized }
  if {$x != $now_x || $y != $now_y} { incr moved }
}
eco_log "cells added $new_count ($netlist_cells from the new netlist, $delay_cells delay cells)"
eco_log "cells removed [llength $removed], filler cells given up [llength $fill_removed], filler cells added $fill_added"
eco_log "cells resized $resized, moved $moved"
eco_log "nets rerouted [llength $route] ($changed_nets with new or changed pins)"
set file [open $::env(REPORTS_DIR)/eco1_cells.txt w]
foreach item $removed {
  puts $file "removed $item"
}
foreach name $fill_removed {
  puts $file "removed $name filler"
}
foreach name [lsort [dict keys $now]] {
  if {![dict exists $start $name] && ![string match ECO1_FILLER* $name]} { puts $file "added $name [lindex [dict get $now $name] 0]" }
}
close $file

write_db $::env(RESULTS_DIR)/6_1_fill.odb
