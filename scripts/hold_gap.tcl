# Hold slack at FF of every endpoint near a miss, estimated as the flow sees
# it after the tree (placement parasitics, clock wires on M5) and extracted as
# the sign-off sees it (the routed SPEF)
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(GAP_ODB)
set ::clock_tree_built 1
read_sdc $::env(GAP_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

proc hold_slacks {limit} {
  set found {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
                      -slack_max $limit] {
    dict set found [get_full_name [$path_end pin]] [format %.2f [get_property $path_end slack]]
  }
  return $found
}

# GAP_STAGE=grt takes global routing's parasitics instead, as the flow's
# repair after global routing sees them.
if {[info exists ::env(GAP_STAGE)] && $::env(GAP_STAGE) eq "grt"} {
  source $::env(PLATFORM_DIR)/fastroute.tcl
  global_route -congestion_iterations 30
  estimate_parasitics -global_routing
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set estimated [hold_slacks $::env(GAP_LIMIT)]

read_spef $::env(GAP_SPEF)
set extracted [hold_slacks $::env(GAP_LIMIT)]

set file [open $::env(GAP_OUT) w]
foreach pin [lsort -unique [concat [dict keys $estimated] [dict keys $extracted]]] {
  set first [expr {[dict exists $estimated $pin] ? [dict get $estimated $pin] : "-"}]
  set second [expr {[dict exists $extracted $pin] ? [dict get $extracted $pin] : "-"}]
  puts $file "$pin $first $second"
}
close $file
puts "hold gap: [dict size $estimated] estimated and [dict size $extracted] extracted endpoints under $::env(GAP_LIMIT) ps"
