# Threshold-voltage swaps of flow/eco.tcl, made on a fresh copy of the routed
# database. Only odb is used here, so no tool marks the swapped cells' nets
# for rerouting, and every wire stays as detailed routing left it.
# MARKHOR_APPLY_IN and MARKHOR_APPLY_SWAPS name another database and list,
# for the threshold-voltage recovery (flow/recover.tcl).
set apply_in [expr {[info exists ::env(MARKHOR_APPLY_IN)] ? $::env(MARKHOR_APPLY_IN) : "5_2_route_drt.odb"}]
set apply_swaps [expr {[info exists ::env(MARKHOR_APPLY_SWAPS)] ? $::env(MARKHOR_APPLY_SWAPS) : "5_eco_swaps.txt"}]
read_db $::env(RESULTS_DIR)/$apply_in
set block [ord::get_db_block]
set db [ord::get_db]

set file [open $::env(RESULTS_DIR)/$apply_swaps]
set count 0
foreach line [split [read $file] \n] {
  if {$line eq ""} continue
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} { error "no cell $name or master $master_name" }
  regsub {_(L|R|SL)$} [[$inst getMaster] getName] {} old_base
  regsub {_(L|R|SL)$} $master_name {} new_base
  if {$old_base ne $new_base} { error "$name is [[$inst getMaster] getName], not a flavour of $master_name" }
  $inst swapMaster $master
  incr count
}
close $file

# Every signal net of a swapped cell must still have its wire.
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr open }
  }
}
if {$open} { error "$open pins are on nets without wires after the swaps" }
puts "markhor eco: $count threshold-voltage swaps made"
write_db $::env(RESULTS_DIR)/5_2_route.odb
