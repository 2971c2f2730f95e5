# Die size from the synthesized netlist
source $::env(FLOW_DIR)/setup.tcl

# Count every flop at the area of its scan twin, since floorplan.tcl swaps them
# before placement and the utilisation target holds for the placed design.
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Snap the core to a 1.08 um grid, four rows high and twenty sites wide.
set grid 1.08
set core_area [expr {($cell_area + $macro_area) / $::env(MARKHOR_UTILIZATION)}]
set core_height [expr {$grid * ceil(sqrt($core_area / $::env(MARKHOR_ASPECT)) / $grid)}]
set core_width [expr {$grid * ceil($core_area / $core_height / $grid)}]
# The north band must hold two 256x128 pairs and the state stacks with five
# channels (macros.tcl); a smaller netlist keeps the aspect and gets a lower
# utilisation instead.
set wide [$db findMaster fakeram_256x128]
set narrow [$db findMaster fakeregfile_128x64]
set band_width [expr {4 * [microns [$wide getWidth]] + 2 * [microns [$narrow getWidth]] +
  5 * $::markhor_channel}]
if {$core_width < $band_width} {
  set core_width [expr {$grid * ceil($band_width / $grid)}]
  set core_height [expr {$grid * ceil($core_width / $::env(MARKHOR_ASPECT) / $grid)}]
  puts [format "markhor die: widened to %.2f um for the north band" $core_width]
}
set margin $::env(MARKHOR_CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) "0 0 $die_width $die_height"
set ::env(CORE_AREA) "$margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]"
unset -nocomplain ::env(CORE_UTILIZATION)
puts [format "markhor die: cells %.0f um2, memories %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilisation %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Leave scan_en free from here on, so that hold is also repaired on the shift
# paths. The functional SDC holds it at 0 for sign-off.
unset_case_analysis [get_ports scan_en]
