# ECO 1 on the released database: the register port takes a request only
# once it has been seen on three clk_reg edges

# Make copies the released 6_final.odb and its SPEF into this variant's
# results as eco1_start.*, and scripts/eco_cones.py writes eco1_edits.tcl: the
# changed and new registers' input cones from the resynthesized netlist.
source $::env(FLOW_DIR)/eco_load.tcl
markhor_eco_load eco1_start.odb $::env(RESULTS_DIR)/markhor_func.sdc slow $::env(RESULTS_DIR)/eco1_start.spef
source $::env(FASTROUTE_TCL)
source $::env(RESULTS_DIR)/eco1_edits.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set db [ord::get_db]

proc eco_log {text} {
  puts "markhor eco1: $text"
}

# start placement
# Filler cells go back where they were after the change, except where a new
# cell now stands, so that the placement is kept for fill too.
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
}
set fill_count [llength $fillers]
remove_fillers
est::set_parasitics_src placement
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
eco_log "[dict size $start] cells in the released database, $fill_count filler cells removed"
global_route -start_incremental

# The cones reach the old logic at register outputs and at ports. A port
# reaches its loads through a hold delay cell and an input buffer, so we
# take the net after the last buffer on that single path.
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "eco1: no port $name" }
  set net [$bterm getNet]
  while {1} {
    set loads [$net getITerms]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
    set out [$inst findITerm Y]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} break
    set net [$out getNet]
  }
  return $net
}

# Names from the netlist carry brackets that the database escapes.
proc odb_name {name} {
  return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

proc reference_net {reference} {
  set block [ord::get_db_block]
  lassign $reference kind first second
  switch -- $kind {
    net {
      set net [$block findNet $first]
      if {$net eq "NULL"} { set net [odb::dbNet_create $block $first] }
      return $net
    }
    pin - clock {
      set inst [$block findInst [odb_name $first]]
      if {$inst eq "NULL"} { error "eco1: no cell $first in the released database" }
      set iterm [$inst findITerm [expr {$kind eq "clock" ? "CLK" : $second}]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco1: $first has no net on $second" }
      return [$iterm getNet]
    }
    port {
      return [port_net $first]
    }
  }
  error "eco1: unread reference $reference"
}

# new cells
# Synthesis gives plain flops, and the flow swaps them for their scan twins on
# the database (flow/scan_swap.tcl), so the new registers are made scan flops
# here and stitched below.
set added {}
set new_flops {}
foreach item $eco_cells {
  lassign $item name master_name pins
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    set master_name SDFHx${drive}_ASAP7_75t_$vt
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "eco1: no master $master_name" }
  set inst [odb::dbInst_create $block $master [odb_name $name]]
  if {$inst eq "NULL"} { error "eco1: could not create $name" }
  lappend added $inst
  if {[string match SDFH* $master_name]} { lappend new_flops $inst }
  foreach {pin reference} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco1: $master_name has no pin $pin" }
    $iterm connect [reference_net $reference]
  }
}
eco_log "[llength $added] cells added from the new netlist"

# register inputs onto the new cones
set touched {}
foreach item $eco_endpoints {
  lassign $item name pin reference
  set inst [$block findInst [odb_name $name]]
  if {$inst eq "NULL"} { error "eco1: no register $name" }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set touched [$old getName] 1
  }
  set net [reference_net $reference]
  $iterm connect $net
  dict set touched [$net getName] 1
}
eco_log "[llength $eco_endpoints] register inputs connected"

# The new flops go on the end of the chain whose last flop is on their clock
# tree, ahead of its scan_out gate, so the block stays full scan. A tree is
# named by the net where the clock leaves its mux, as the stitching names it
# (flow/scan_stitch.tcl).
proc clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { set net [$iterm getNet] }
      }
    } else {
      break
    }
  }
  return [$net getName]
}

set file [open $::env(REPORTS_DIR)/eco1_start_scan_chains.rpt]
set chain_lines [split [string trim [read $file]] \n]
close $file
set chain_report {}
set stitched 0
set scan_chain none
foreach line $chain_lines {
  if {[regexp {^chain (\d+) length (\d+) (trees .*) first (\S+) last (\S+)$} $line -> k length trees first last]} {
    set last_flop [$block findInst $last]
    if {$last_flop eq "NULL"} { error "eco1: no flop $last at the end of chain $k" }
    set clock [clock_root $last_flop]
    set same 1
    foreach flop $new_flops {
      if {[clock_root $flop] ne $clock} { set same 0 }
    }
    if {$same && [llength $new_flops] && !$stitched} {
      set gate [$block findInst scan_out_gate_$k]
      if {$gate eq "NULL"} { error "eco1: no scan_out gate on chain $k" }
      set gate_input [$gate findITerm A]
      set net [$gate_input getNet]
      set scan_enable [[$last_flop findITerm SE] getNet]
      $gate_input disconnect
      foreach flop [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_flops] {
        [$flop findITerm SE] connect $scan_enable
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
        set last [$flop getName]
      }
      $gate_input connect $net
      set length [expr {$length + [llength $new_flops]}]
      set stitched 1
      set scan_chain $k
      set line "chain $k length $length $trees first $first last $last"
    }
  } elseif {![regexp {^lockup latches \d+$} $line]} {
    error "eco1: unread line in the scan chain report: $line"
  }
  lappend chain_report $line
}
if {[llength $new_flops] && !$stitched} { error "eco1: no chain ends on the new flops' clock tree" }
set file [open $::env(REPORTS_DIR)/markhor_scan_chains.rpt w]
puts $file [join $chain_report \n]
close $file
eco_log "[llength $new_flops] new scan flops added to the end of chain $scan_chain"

# Cells whose outputs no longer reach a load are removed, back through the
# old cones. Registers, memories, clock gates and tie cells stay.
proc has_load {net} {
  if {[llength [$net getBTerms]]} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return 1 }
  }
  return 0
}

set removed {}
set work [dict keys $touched]
while {[llength $work]} {
  set name [lindex $work end]
  set work [lrange $work 0 end-1]
  set net [$block findNet $name]
  if {$net eq "NULL" || [has_load $net]} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF|DLL|DHL|ICG|TIE|fake)} $master]} continue
    set live 0
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [has_load [$output getNet]]} { set live 1 }
    }
    if {$live} continue
    foreach input [$inst getITerms] {
      set input_net [$input getNet]
      if {$input_net eq "NULL" || [$input_net getSigType] in {POWER GROUND}} continue
      lappend work [$input_net getName]
      dict set touched [$input_net getName] 1
    }
    lappend removed [list [$inst getName] $master]
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
  }
}
eco_log "[llength $removed] cells of the old cones removed"

# New cells go to the mean place of the cells they connect to, and
# legalisation moves only them.
proc place_near {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} continue
      lassign [$other_inst getLocation] other_x other_y
      incr x $other_x
      incr y $other_y
      incr count
    }
  }
  if {!$count} { error "eco1: [$inst getName] connects to no placed cell" }
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $inst setPlacementStatus PLACED
}

proc legalise {start} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} continue
    lassign [dict get $start $name] master x y
    lassign [$inst getLocation] now_x now_y
    if {$now_x != $x || $now_y != $y} { error "eco1: $name moved in legalisation" }
  }
}

# cells without a place yet: the new ones, first those with placed neighbours
for {set pass 0} {$pass < 10} {incr pass} {
  set left 0
  foreach inst $added {
    if {[$inst getPlacementStatus] ne "NONE"} continue
    if {[catch {place_near $inst}]} { incr left }
  }
  if {!$left} break
}
if {$left} { error "eco1: $left new cells could not be placed" }
legalise $start
eco_log "new cells placed"

# hold at FF in each mode, by a session of its own on a copy of this state
set hold_margin $::env(MARKHOR_ROUTE_HOLD_MARGIN)
set hold_step $::env(MARKHOR_ROUTE_HOLD_STEP)
write_db $::env(RESULTS_DIR)/eco1_placed.odb
# Timing names escape brackets and the netlist's don't, so both are
# compared without backslashes.
set endpoints {}
foreach item $eco_endpoints {
  lassign $item name pin
  if {$pin ne "CLK"} { dict set endpoints [string map {\\ {}} "$name/$pin"] 1 }
}
foreach flop $new_flops {
  dict set endpoints [string map {\\ {}} "[$flop getName]/SI"] 1
}
if {$stitched} { dict set endpoints "scan_out\[$scan_chain\]" 1 }
set ends {}
foreach mode {func shift} {
  set out $::env(RESULTS_DIR)/eco1_hold_$mode.txt
  file delete $out
  set ::env(MARKHOR_PROBE_ODB) eco1_placed.odb
  set ::env(MARKHOR_PROBE_SPEF) $::env(RESULTS_DIR)/eco1_start.spef
  set ::env(MARKHOR_PROBE_SDC) $::env(RESULTS_DIR)/markhor_$mode.sdc
  set ::env(MARKHOR_PROBE_OUT) $out
  exec $::env(OPENROAD_EXE) -exit -no_init -threads 4 $::env(FLOW_DIR)/route_probe.tcl \
    > $::env(LOG_DIR)/eco1_probe_$mode.log 2>@1
  if {![file exists $out]} { error "eco1: the $mode hold probe wrote no list" }
  set file [open $out]
  foreach line [split [string trim [read $file]] \n] {
    if {$line eq ""} continue
    lassign $line pin slack
    if {![string is double -strict $slack]} { error "eco1: unread line in $out: $line" }
    if {![dict exists $endpoints [string map {\\ {}} $pin]]} continue
    if {[string match scan_out* $pin]} { error "eco1: $pin under $hold_margin ps of hold at FF in $mode mode" }
    if {![dict exists $ends $pin] || $slack < [dict get $ends $pin]} { dict set ends $pin $slack }
  }
  close $file
}
eco_log "[dict size $ends] changed register and scan inputs under $hold_margin ps of hold at FF"

set delay_cells 0
unset_dont_use [get_lib_cells HB1xp67_ASAP7_75t_R]
dict for {name slack} $ends {
  set count [expr {min(6, int(ceil(($hold_margin - $slack) / double($hold_step))))}]
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [get_pins $name] \
      -buffer_name eco1_hold_$delay_cells -net_name eco1_hold_net_$delay_cells
    incr delay_cells
  }
  eco_log [format "%d delay cells ahead of %s (hold %.2f ps at FF)" $count $name $slack]
}
set_dont_use [get_lib_cells HB1xp67_ASAP7_75t_R]

# slew and capacitance of the new nets
repair_design -slew_margin $::env(MARKHOR_ROUTE_SLEW_MARGIN) -cap_margin $::env(MARKHOR_ROUTE_SLEW_MARGIN)
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    if {[$inst getPlacementStatus] eq "NONE"} { place_near $inst }
    continue
  }
  if {[lindex [dict get $start $name] 0] ne [[$inst getMaster] getName]} { incr resized }
}
if {$resized} { eco_log "$resized cells of the released database were resized" }
legalise $start

# nets to route: every net of a new cell, and every net that lost a pin
set route {}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set route [$net getName] 1 }
  }
}
foreach name [dict keys $touched] {
  if {[$block findNet $name] ne "NULL"} { dict set route $name 1 }
}
foreach name [dict keys $route] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
eco_log "[dict size $route] nets to route"
global_route -end_incremental -allow_congestion

# The router runs in a session of its own (eco/eco1_route.tcl), which reads
# this state.
write_db $::env(RESULTS_DIR)/eco1_groute.odb
set file [open $::env(RESULTS_DIR)/eco1_state.tcl w]
puts $file [list set start $start]
puts $file [list set fillers $fillers]
puts $file [list set removed $removed]
puts $file [list set netlist_cells [llength $added]]
puts $file [list set delay_cells $delay_cells]
puts $file [list set route [dict keys $route]]
close $file
