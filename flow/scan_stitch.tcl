# Scan chains, stitched by location after the first global placement
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan_lib.tcl

# Trees are walked from the largest, and within a tree units are sorted into
# 10 um stripes from south to north, west to east in even stripes and back in
# odd ones, so that neighbours in a chain are neighbours on the die.
set units [scan_units]
set stripe [dbu 10.0]
set ordered {}
foreach tree [trees_by_size $units] {
  set keyed {}
  foreach run [dict get $units $tree] {
    lassign [[lindex $run 0] getLocation] x y
    set band [expr {$y / $stripe}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $run]
  }
  foreach entry [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {
    lappend ordered [list $tree [lindex $entry 2]]
  }
}

stitch_chains [cut_chains $ordered 8] $::env(REPORTS_DIR)/markhor_scan_chains.rpt
