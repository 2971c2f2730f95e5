# Pin sides by interface
source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
lassign [die_box] die_x0 die_y0 die_x1 die_y1
lassign [core_box] core_x0 core_y0 core_x1 core_y1
lassign [keepout_box] kx0 ky0 kx1 ky1
set clearance $::markhor_pin_clearance

# ports by side
foreach side {west east south north} {
  set ports($side) {}
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  switch -glob -- $name {
    ig_*    { lappend ports(west) $name }
    cal_*   { lappend ports(east) $name }
    reg_*   { lappend ports(south) $name }
    default { lappend ports(north) $name }
  }
}

# memory extents
set north_spans {}
set south_top $core_y0
set south_west $core_x1
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  if {$y1 >= $core_y1 - 1.0} {
    lappend north_spans [list $x0 $x1]
  } elseif {$y0 <= $core_y0 + 1.0} {
    set south_top [expr {max($south_top, $y1)}]
    set south_west [expr {min($south_west, $x0)}]
  }
}

# widest gap between the north memories
set widest {0 0}
set east_edge $core_x0
foreach span [lsort -real -index 0 $north_spans] {
  lassign $span x0 x1
  if {$east_edge > $core_x0 && $x0 - $east_edge > [lindex $widest 1] - [lindex $widest 0]} {
    set widest [list $east_edge $x0]
  }
  set east_edge [expr {max($east_edge, $x1)}]
}

# regions
# The edges beside the keep-out and the south-east memories are left free, and
# the north pins sit in the widest gap between the north memories, over the
# clock centre.
set west_from [expr {$ky1 + $clearance}]
set west_to [expr {$die_y1 - $clearance}]
set east_from [expr {$south_top + $clearance}]
set east_to [expr {$die_y1 - $clearance}]
set south_from [expr {$kx1 + $clearance}]
set south_to [expr {$south_west - $clearance}]
lassign $widest north_from north_to
if {$north_to - $north_from < 10.0} {
  error "no gap of 10 um between the north memories for the north pins"
}
set_io_pin_constraint -pin_names $ports(west) -region left:$west_from-$west_to
set_io_pin_constraint -pin_names $ports(east) -region right:$east_from-$east_to
set_io_pin_constraint -pin_names $ports(south) -region bottom:$south_from-$south_to
set_io_pin_constraint -pin_names $ports(north) -region top:$north_from-$north_to
puts [format "markhor pins: west %.1f-%.1f east %.1f-%.1f south %.1f-%.1f north %.1f-%.1f" \
  $west_from $west_to $east_from $east_to $south_from $south_to $north_from $north_to]
