# Timing repair once the tree is built

# constraints after the tree
# Port budgets count from the mean clock arrival at the registers, which exists
# only now, so the committed SDC is read again before repair.
set ::clock_tree_built 1
read_sdc $::env(MARKHOR_SDC)

# As in placement, scan_en stays free so that the shift paths get hold repair.
unset_case_analysis [get_ports scan_en]

# repair
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
