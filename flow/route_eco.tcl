# Last hold and slew misses of the routed design (POST_DETAIL_ROUTE_TCL)

# We mend them here and route again in this session, because the router keeps
# its routing only within the session that made it. Started on a routed
# database in a fresh session, it routes every net again around the old wires:
# on route_6 one delay cell gave 678,791 markers at 30% of the first pass and
# 20 GB in use, where the flow's gcd example, routed twice in one session,
# took a new buffer with no marker. With nothing to change, the first routing
# stands.
if {![info exists ::all_args]} { error "route eco: the detailed-route step's arguments (all_args) are not set" }
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# The first routing is written before anything else, with the router's
# patches, and extracted in a session of its own (flow/route_extract.tcl):
# extract_parasitics here would drop the patches from the database that this
# session goes on to write. On route_10, whose session wrote this database
# after an extraction here and then stopped, the sign-off found 14,274 M2
# minimum-area markers among some 34,000 that the router had not reported.
write_db $::env(RESULTS_DIR)/5_2_route_first.odb
set spef $::env(RESULTS_DIR)/5_2_route_first.spef
file delete $spef
set ::env(MARKHOR_EXTRACT_ODB) 5_2_route_first.odb
set ::env(MARKHOR_EXTRACT_SPEF) $spef
exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) $::env(FLOW_DIR)/route_extract.tcl \
  > $::env(LOG_DIR)/5_2_route_extract.log 2>@1
if {![file exists $spef]} { error "route eco: the extraction wrote no SPEF" }
# Reduced on reading: OpenROAD 26Q2 keeps a read parasitic network on a net
# that the resizer destroys, and a net made later in the same slot inherits
# it without a driver node, a known defect that later versions mend. On
# route_10 the setup repair below stopped with signal 11 at its 143rd move.
# Reduced models hold no network.
read_spef -reduce $spef

puts "markhor route eco: first routing at the slow corner"
report_worst_slack -max -digits 1
report_tns -max -digits 1
puts "markhor route eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses"

# hold probes at FF, one session a mode
set ends {}
foreach mode {func shift} {
  set out $::env(RESULTS_DIR)/5_2_route_hold_$mode.txt
  file delete $out
  set ::env(MARKHOR_PROBE_ODB) 5_2_route_first.odb
  set ::env(MARKHOR_PROBE_SPEF) $spef
  set ::env(MARKHOR_PROBE_SDC) $::env(RESULTS_DIR)/markhor_$mode.sdc
  set ::env(MARKHOR_PROBE_OUT) $out
  exec $::env(OPENROAD_EXE) -exit -no_init -threads 4 $::env(FLOW_DIR)/route_probe.tcl \
    > $::env(LOG_DIR)/5_2_route_probe_$mode.log 2>@1
  if {![file exists $out]} { error "route eco: the $mode probe wrote no list" }
  set file [open $out]
  foreach line [split [string trim [read $file]] \n] {
    if {$line eq ""} continue
    lassign $line pin slack
    if {![string is double -strict $slack]} { error "route eco: unread line in $out: $line" }
    if {![dict exists $ends $pin] || $slack < [dict get $ends $pin]} { dict set ends $pin $slack }
  }
  close $file
}
puts "markhor route eco: [dict size $ends] hold endpoints under $::env(MARKHOR_ROUTE_HOLD_MARGIN) ps at the fast corner"

set snapshot {}
foreach inst [$block getInsts] {
  dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
est::set_parasitics_src placement
global_route -start_incremental

# delay cells ahead of hold endpoints
set delay_cells 0
set left {}
unset_dont_use [get_lib_cells HB1xp67_ASAP7_75t_R]
dict for {name slack} $ends {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    # an output port has no cell pin to put a delay cell ahead of
    if {[get_ports -quiet $name] eq ""} { error "route eco: no pin or port $name" }
    lappend left [list $name $slack INF]
    continue
  }
  set setup [get_property $pin slack_max]
  if {$setup ne "INF" && $setup < $::env(MARKHOR_ROUTE_HOLD_SETUP)} {
    lappend left [list $name $slack [format %.1f $setup]]
    continue
  }
  set count [expr {min(3, int(ceil(($::env(MARKHOR_ROUTE_HOLD_MARGIN) - $slack) / double($::env(MARKHOR_ROUTE_HOLD_STEP)))))}]
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $pin \
      -buffer_name markhor_route_hold_$delay_cells -net_name markhor_route_hold_net_$delay_cells
    incr delay_cells
  }
  puts [format "markhor route eco: %d delay cells ahead of %s (hold %.2f ps at FF, setup %s ps at SS)" \
    $count $name $slack [expr {$setup eq "INF" ? $setup : [format %.1f $setup]}]]
}
set_dont_use [get_lib_cells HB1xp67_ASAP7_75t_R]
foreach item $left {
  lassign $item name slack setup
  puts [format "markhor route eco: left %s (hold %.2f ps at FF, setup %s ps at SS)" $name $slack $setup]
}

# clock pins far out on a tree net
# A register whose clock pin has more than clock_slew_limit ps of slew at SS
# gets a buffer of its own beside it, ahead of the setup repair, which then
# sees the later clock. On route_13 a launch register of the service multiply
# hung from a branch net 25 um from its driver, on the wire that runs on to a
# leaf buffer 74 um away, and read 67.2 ps at TT against the sign-off's 60.
# Such wire-bound pins read 1.1 to 1.2 times their TT slew at SS, so 60 ps
# here stands for 50 to 55 ps at TT. A buffer's own input is not a clock pin
# of the sign-off's check.
set clock_slew_limit 60.0
set clock_buffers 0
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock"] {
  set slew [get_property $pin slew_max]
  if {$slew eq "INF" || $slew <= $clock_slew_limit} continue
  set sink [sta::sta_to_db_pin $pin]
  set name clkbuf_route_sink_$clock_buffers
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -load_pins $pin \
    -buffer_name $name -net_name clknet_route_sink_$clock_buffers
  set buffer ""
  foreach iterm [[$sink getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
  }
  if {$buffer eq "" || [[$buffer getMaster] getName] ne "BUFx4f_ASAP7_75t_SL"} { error "route eco: no buffer ahead of [get_full_name $pin]" }
  $buffer setLocation {*}[[$sink getInst] getLocation]
  incr clock_buffers
  puts [format "markhor route eco: %s ahead of %s (%.1f ps of clock slew at SS)" [$buffer getName] [get_full_name $pin] $slew]
}
puts "markhor route eco: $clock_buffers clock pins over $clock_slew_limit ps given a buffer"

# setup
# The routed-database change (flow/eco.tcl) can only swap threshold
# voltages, and on route_8 it left the state loop 13.6 ps short at SS after
# the first routing had read -28.4 ps. Here, with the router still at hand,
# the paths under MARKHOR_ROUTE_SETUP_MARGIN ps at the slow corner are
# repaired on the extracted parasitics with every move of the resizer; the
# changed cells are legalised and their nets routed again below, with the
# hold cells.
puts "markhor route eco: setup repair to $::env(MARKHOR_ROUTE_SETUP_MARGIN) ps"
# Buffers are not removed: removal destroys a net that carries the
# extraction (see read_spef above).
repair_timing -setup -setup_margin $::env(MARKHOR_ROUTE_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal -verbose
report_worst_slack -max -digits 1
report_tns -max -digits 1

# slew and capacitance
repair_design -slew_margin $::env(MARKHOR_ROUTE_SLEW_MARGIN) -cap_margin $::env(MARKHOR_ROUTE_SLEW_MARGIN) -verbose

# legalisation and routing again
set changed 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $snapshot $name] && [lindex [dict get $snapshot $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    incr changed
  }
}
puts "markhor route eco: $delay_cells delay cells, $changed cells new or resized, [llength $left] endpoints left"
if {$changed == 0} {
  foreach inst $locked { $inst setPlacementStatus PLACED }
  global_route -end_incremental -allow_congestion
  puts "markhor route eco: nothing to change"
  return
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $snapshot $name]} continue
  lassign [dict get $snapshot $name] master x y
  lassign [$inst getLocation] now_x now_y
  if {$master eq [[$inst getMaster] getName] && ($now_x != $x || $now_y != $y)} {
    error "route eco: $name moved in legalisation"
  }
}
# The few changed nets may take a gcell over capacity here; the detailed
# router resolves that, and the sign-off's routing and DRC checks judge it.
global_route -end_incremental -allow_congestion
detailed_route {*}$::all_args
puts "markhor route eco: routed again"
