# Scan flops in place of plain ones
# scan_replace crashes on ASAP7, so the swap is done on the database.

set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0
set unscanned {}
set scan_enable [[$block findBTerm scan_en] getNet]

# Flops clocked straight from a port (the clock dividers, ahead of the scan
# muxes) stay plain and are listed in the report with the reason.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net ne "NULL" && [llength [$clock_net getBTerms]]} {
    lappend unscanned [$inst getName]
    continue
  }
  # swapMaster wants equal pin lists, so the twin is built beside the flop,
  # takes over its nets and then its name.
  set name [$inst getName]
  set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] "${name}_scan"]
  foreach pin {CLK D QN} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    $iterm disconnect
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $twin rename $name
  incr swapped
}

set report [open $::env(REPORTS_DIR)/markhor_scan_swap.rpt w]
puts $report "scan flops $swapped"
puts $report "unscanned [llength $unscanned]"
foreach name [lsort $unscanned] {
  puts $report "  $name: clocked ahead of the scan clock mux"
}
close $report
puts "markhor scan swap: $swapped flops, [llength $unscanned] left plain"
