# Incremental global routing that ends over capacity
#
# The stock global-route step and flow/grt_eco.tcl route the nets of new and
# moved cells with global_route -end_incremental, which stops the flow
# (GRT-0116) on any overflow. On the clean-checkout build of fdd09cf the
# incremental route after the stock step's repair_design (184 buffers on 92
# nets) stopped there, although the first route of the block had ended with
# no overflow (its report at the fifth congestion iteration had listed one
# gcell of 0.57 um with 7 horizontal wires on 6 tracks).
#
# global_route is wrapped here: when an incremental route stops on
# congestion, the whole block is routed again as the first route was (30
# congestion iterations), and that route must end with no overflow, since
# congestion is not allowed in it either. Sourced by the stock step through
# flow/grt_setup_only.tcl and by every session of flow/grt_eco.tcl.
if {[info commands ::markhor_global_route_stock] eq ""} {
  rename ::global_route ::markhor_global_route_stock
  proc ::global_route {args} {
    if {"-end_incremental" ni $args} {
      return [::markhor_global_route_stock {*}$args]
    }
    if {![catch {::markhor_global_route_stock {*}$args} message]} {
      return
    }
    if {![string match "*GRT-0116*" $message] && ![string match "*congestion*" $message]} {
      error $message
    }
    incr ::markhor_grt_reroutes
    puts "markhor global route: incremental route ended over capacity ($message), routing the block again"
    set report $::env(REPORTS_DIR)/congestion_markhor_reroute_$::markhor_grt_reroutes.rpt
    ::markhor_global_route_stock -congestion_iterations 30 -congestion_report_file $report -verbose
    puts "markhor global route: block routed again with no overflow"
  }
}
set ::markhor_grt_reroutes 0
