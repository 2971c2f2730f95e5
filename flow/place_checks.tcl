# Checks on the placed design, for check_flow.py

# constraints as written
# The flow reads the SDC that synthesis rewrote, which drops names that match
# nothing, so the committed file is read again here and check_setup listed
# between markers for the log check.
puts "markhor check_setup begin"
read_sdc $::env(MARKHOR_SDC)
check_setup -verbose
puts "markhor check_setup end"

# legal placement
if {[catch {check_placement -verbose} message]} {
  puts "markhor placement FAIL $message"
} else {
  puts "markhor placement clean"
}

# supply
# Placement adds buffers and the scan lockups after the grid, so the global
# connections are applied again first. Every supply pin must then be on its net
# and every net must pass check_power_grid. The flow's own check is switched
# off, so a failure stops the run here.
global_connect
set block [ord::get_db_block]
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    if {[$iterm getNet] eq "NULL"} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set report [open $::env(REPORTS_DIR)/markhor_supply.rpt w]
puts $report "unconnected supply pins [llength $loose]"
foreach name [lrange $loose 0 49] {
  puts $report "  $name"
}
set failures {}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts $report "check_power_grid $net FAIL $message"
    lappend failures $net
  } else {
    puts $report "check_power_grid $net PASS"
  }
}
close $report
if {[llength $loose]} {
  error "[llength $loose] supply pins are unconnected, the first [lindex $loose 0]"
}
if {[llength $failures]} {
  error "check_power_grid fails on $failures"
}
