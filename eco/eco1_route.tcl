# ECO 1, routing: the changed nets are routed with every other wire held

read_db $::env(RESULTS_DIR)/eco1_groute.odb
source $::env(RESULTS_DIR)/eco1_state.tcl
set block [ord::get_db_block]
set db [ord::get_db]

proc eco_log {text} {
  puts "markhor eco1: $text"
}

# Every other net is held as it is. Started on the routed database, the
# router otherwise routes the whole block again, which took 20 GB and read
# 678,791 markers in its first pass on route_6. So each held net gets its
# shapes as special wires and becomes special, which the router does not
# route, and loses its guides. Its own wire is detached meanwhile, because
# the router drops the wires of special nets, and its pins' preferred access
# points are cleared, without which the router crashed writing them back.
# A round after the first also routes the held nets that the last round's
# markers named, from their guides.
set round $::env(MARKHOR_ECO_ROUND)
set release_file $::env(RESULTS_DIR)/eco1_release.txt
if {$round > 1} {
  set file [open $release_file]
  set released [split [string trim [read $file]] \n]
  close $file
  foreach name $released {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco1: no net $name to release" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend route $name
  }
  eco_log "round $round: [llength $released] held nets released"
} else {
  set released {}
  file delete $release_file
}
# The router checks no fixed shape against another, so a held wire that
# crosses a new cell's pins or obstructions (M1, V1 and M2 on a flop) would
# stay as a short. Such nets are routed again as well.
set tile [expr {10 * [$block getDbUnitsPerMicron]}]
set new_boxes {}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]]} continue
  set box [$inst getBBox]
  set cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  for {set tile_x [expr {[$box xMin] / $tile}]} {$tile_x <= [$box xMax] / $tile} {incr tile_x} {
    for {set tile_y [expr {[$box yMin] / $tile}]} {$tile_y <= [$box yMax] / $tile} {incr tile_y} {
      dict lappend new_boxes "$tile_x,$tile_y" $cell
    }
  }
}
set low_layers {M1 V1 M2 V2}
set crossing {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [lsearch -exact $route [$net getName]] >= 0} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  set found 0
  while {!$found && [$iterator getNextPath $path]} {
    while {!$found && [$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer ni $low_layers} continue
      set box [$shape getBox]
      foreach {x1 y1 x2 y2} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] break
      for {set tile_x [expr {$x1 / $tile}]} {!$found && $tile_x <= $x2 / $tile} {incr tile_x} {
        for {set tile_y [expr {$y1 / $tile}]} {!$found && $tile_y <= $y2 / $tile} {incr tile_y} {
          if {![dict exists $new_boxes "$tile_x,$tile_y"]} continue
          foreach cell [dict get $new_boxes "$tile_x,$tile_y"] {
            lassign $cell cx1 cy1 cx2 cy2
            if {$x1 < $cx2 && $x2 > $cx1 && $y1 < $cy2 && $y2 > $cy1} { set found 1 }
          }
        }
      }
    }
  }
  if {$found} {
    odb::dbWire_destroy $wire
    lappend crossing [$net getName]
    lappend route [$net getName]
  }
}
eco_log "[llength $crossing] held nets cross a new cell and are routed again"

set route_set {}
foreach name $route {
  dict set route_set $name 1
}
set held {}
set detached {}
set shape_count 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $route_set [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set swire [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set point [$path_shape cget -point]
        odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr shape_count
    }
  }
  $net clearGuides
  foreach iterm [$net getITerms] {
    $iterm clearPrefAccessPoints
  }
  $wire detach
  dict set detached [$net getName] $wire
  $net setSpecial
  lappend held $net
}
eco_log "[llength $held] nets held, $shape_count shapes"

set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/eco1_route_drc.rpt -droute_end_iter 30 -verbose 1 \
  -drc_report_iter_step 5

set file [open $::env(REPORTS_DIR)/eco1_route_drc.rpt]
set report [read $file]
close $file
set markers [regexp -all -line {^\s*violation type:} $report]
eco_log "round $round: $markers markers after detailed routing"
if {$markers} {
  foreach {-> name} [regexp -all -inline -line {net:(\S+)} $report] {
    if {![dict exists $route_set $name] && [$block findNet $name] ne "NULL"} { lappend released $name }
  }
  set file [open $release_file w]
  puts $file [join [lsort -unique $released] \n]
  close $file
  error "eco1: detailed routing left $markers markers in round $round"
}

set router_wires 0
foreach net $held {
  $net destroySWires
  $net clearSpecial
  if {[$net getWire] ne "NULL"} {
    incr router_wires
    odb::dbWire_destroy [$net getWire]
  }
  [dict get $detached [$net getName]] attach $net
}
if {$router_wires} { error "eco1: the router wired $router_wires held nets" }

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
eco_log "nets rerouted [llength $route]"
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
