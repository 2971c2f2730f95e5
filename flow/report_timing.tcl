# Worst slack of the placed design per mode, corner and clock

# libraries
# ORFS runs this script (make timing MODE=func or shift) and gives the lists.
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
# design and mode
read_db [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
read_sdc $::env(PROJECT_DIR)/constraints/markhor_hpe_$::env(MODE).sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# reports
puts "markhor timing $::env(MODE)"
report_checks -path_delay max -corner slow -group_path_count 1 -format end
report_checks -path_delay min -corner fast -group_path_count 1 -format end
report_tns -max
report_worst_slack -max
report_worst_slack -min

# the worst setup path of each clock, with its depth
report_checks -path_delay max -corner slow -group_path_count 1 -fields {fanout} -digits 1
