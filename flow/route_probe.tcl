# Hold probe of the routed database at FF alone

# The list is written under a temporary name and moved into place at the end,
# so a crash leaves no list and flow/route_eco.tcl fails without it.
source $::env(FLOW_DIR)/eco_load.tcl
markhor_eco_load $::env(MARKHOR_PROBE_ODB) $::env(MARKHOR_PROBE_SDC) fast $::env(MARKHOR_PROBE_SPEF)

puts "markhor route probe [file tail $::env(MARKHOR_PROBE_SDC)] at the fast corner"
report_worst_slack -min -digits 1
report_tns -min -digits 1

set ends {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                    -slack_max $::env(MARKHOR_ROUTE_HOLD_MARGIN)] {
  lappend ends [list [get_full_name [$path_end pin]] [format %.2f [get_property $path_end slack]]]
}
set temp $::env(MARKHOR_PROBE_OUT).[pid]
set file [open $temp w]
foreach end $ends {
  puts $file $end
}
close $file
file rename -force $temp $::env(MARKHOR_PROBE_OUT)
puts "markhor route probe: [llength $ends] endpoints under $::env(MARKHOR_ROUTE_HOLD_MARGIN) ps"
