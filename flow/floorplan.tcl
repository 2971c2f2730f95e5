# Keep-out and scan flops, after the die and rows exist
source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
lassign [keepout_box] kx0 ky0 kx1 ky1

# keep-out placement blockage
set blockage [odb::dbBlockage_create $block [dbu $kx0] [dbu $ky0] [dbu $kx1] [dbu $ky1]]

# keep-out routing blockages
# Routing may cross the monitor on M6 and M7 only. The blockages reach out to the
# die corner, so that pdngen leaves no stub of rail or strap in the margin.
lassign [die_box] die_x0 die_y0
foreach name {M1 M2 M3 M4 M5 M8 M9} {
  set layer [[$block getTech] findLayer $name]
  odb::dbObstruction_create $block $layer [dbu $die_x0] [dbu $die_y0] [dbu $kx1] [dbu $ky1]
}

# rows at the keep-out
# Rows that reach into the keep-out are cut back to its east edge, so that no tap
# or filler lands under the monitor.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box yMin]] >= $ky1 || [microns [$box yMax]] <= $ky0} continue
  if {[microns [$box xMin]] >= $kx1} continue
  set site [$row getSite]
  set site_width [$site getWidth]
  set start [expr {int(ceil(double([dbu $kx1] - [$box xMin]) / $site_width)) * $site_width + [$box xMin]}]
  set sites [expr {([$box xMax] - $start) / $site_width}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $start [$box yMin] $orient HORIZONTAL $sites $site_width
}

source $::env(FLOW_DIR)/scan_swap.tcl
