# Clock centre and memory clock pins, before the tree is built
source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]

# clock wire estimate
# The platform estimates clock wires at 51 ohm/um, which is about M4 at
# minimum width. The trunk and upper tree levels route on M5 and M6.
set_wire_rc -clock -layer M5

# clock centre location
# The centre is the mean location of the register clock pins, so that every
# tree has about the same reach from it.
set sum_x 0.0
set sum_y 0.0
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match *DFF* [$master getName]] && ![string match SDFH* [$master getName]]} continue
  lassign [$inst getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  incr count
}
set centre_x [microns [expr {round($sum_x / $count)}]]
set centre_y [microns [expr {round($sum_y / $count)}]]

# Step the centre south, clear of any memory and its halo.
set clearance [expr {$::markhor_halo + 2.0}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  if {$centre_x > $x0 - $clearance && $centre_x < $x1 + $clearance &&
      $centre_y > $y0 - $clearance && $centre_y < $y1 + $clearance} {
    set centre_y [expr {$y0 - $clearance}]
  }
}
set ::markhor_clock_centre [list $centre_x $centre_y]
puts [format "markhor clock centre: %.1f %.1f um, mean of %d registers" $centre_x $centre_y $count]

# clock centre cells
# The dividers, the four clock muxes and the reset sequencer are moved to the
# centre and legalised there, with the cells between each divider flop and its
# mux.
set centre_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_clock_reset.* $name]} continue
  if {[string match u_clock_reset.u_reg_reset_sync* $name]} continue
  # The west port copies are placed by their ports below.
  if {[regexp {^u_clock_reset\.port_(open|phase)} $name]} continue
  lappend centre_cells $inst
}

# divider flops
# The divider flops are the flops clocked straight from the clk_core port.
# The tree builder would balance them against the core tree behind the mux and
# give them its whole insertion delay (eleven buffers on the first tree), so
# their clock pins are taken off here and put on the trunk tap in clock.tcl.
# Each divider and the cells up to its mux are upsized, because an x1 flop and
# an x1 inverter with a stray wire gave 300 ps ahead of the divided tree. The
# whole clock path is SLVT, which is about 16% faster than LVT at SS: the
# insertion of every domain counts against the clock report's limits, and the
# core clock is balanced to the divided clocks behind these cells.
set ::markhor_divider_flops {}
set db [ord::get_db]
foreach inst [$block getInsts] {
  if {![string match DFFHQN* [[$inst getMaster] getName]]} continue
  set clock [$inst findITerm CLK]
  set net [$clock getNet]
  if {$net eq "NULL" || ![llength [$net getBTerms]]} continue
  lappend ::markhor_divider_flops [$inst getName]
  $clock disconnect
  $inst swapMaster [$db findMaster DFFHQNx3_ASAP7_75t_SL]
  set net [[$inst findITerm QN] getNet]
  while {$net ne "NULL"} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set cell [$iterm getInst]
      if {[lsearch -exact $centre_cells $cell] >= 0} continue
      if {![regexp {^(INV|BUF)x\d+\w*_ASAP7_75t_\w+$} [[$cell getMaster] getName] -> kind]} continue
      $cell swapMaster [$db findMaster ${kind}x4_ASAP7_75t_SL]
      lappend centre_cells $cell
      foreach output [$cell getITerms] {
        if {[$output isOutputSignal]} { set next [$output getNet] }
      }
    }
    set net $next
  }
}
puts "markhor dividers: [join $::markhor_divider_flops {, }]"

# clock muxes and gates in SLVT
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match u_clock_reset.u_*_mux.* [$inst getName]] && ![string match ICG* $master]} continue
  if {![regsub {_ASAP7_75t_[A-Z]+$} $master _ASAP7_75t_SL fast]} continue
  if {$fast eq $master} continue
  $inst swapMaster [$db findMaster $fast]
  incr swapped
}
puts "markhor clock cells: $swapped muxes and gates swapped to SLVT"
foreach inst $centre_cells {
  $inst setLocation [dbu $centre_x] [dbu $centre_y]
  $inst setPlacementStatus PLACED
}

# west port copies
# ig_ready and ig_phase leave from clk_core registers with a clk_core period
# less the 0.85 ns outside, which leaves about 150 ps inside. Placement put the
# registers 80 to 95 um from the west edge (-0.9 ps at ig_ready with ideal
# clocks, -106 ps after the tree), so each register, the buffers behind it and
# the cells from the port back to the first gate are moved to the port.
proc net_driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

foreach {port register} {ig_ready u_clock_reset.port_open ig_phase u_clock_reset.port_phase} {
  set bterm [$block findBTerm $port]
  set pin_box [$bterm getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set x [expr {[dbu [lindex [core_box] 0]] + [dbu 2.0]}]
  set moved {}

  # port back to the first gate
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver_iterm $net]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    if {[string match ${register}* [$cell getName]]} break
    lappend moved $cell
    if {![is_buffer $cell]} break
    set net NULL
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }

  # register and the buffers behind it
  set flop ""
  foreach inst [$block getInsts] {
    if {[string match ${register}* [$inst getName]]} { set flop $inst }
  }
  if {$flop eq ""} { error "no register $register" }
  lappend moved $flop
  foreach iterm [[output_net $flop] getITerms] {
    if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
      lappend moved [$iterm getInst]
    }
  }

  foreach inst $moved {
    $inst setLocation $x $pin_y
    $inst setPlacementStatus PLACED
  }
  puts "markhor west port: $port with [join [lmap inst $moved {$inst getName}] {, }]"
}

# test_mode buffer
# The flow's buffer_ports skips an input held by case analysis, so test_mode
# ran unbuffered from its north pin to the four clock muxes and their
# inverters (0.374 ns of slew at SS on route_3, limit 0.32). A BUFx4 at the
# centre of its loads drives them.
set test_net [[$block findBTerm test_mode] getNet]
set loads {}
set sum_x 0
set sum_y 0
foreach iterm [$test_net getITerms] {
  if {![$iterm isInputSignal]} continue
  lappend loads $iterm
  lassign [[$iterm getInst] getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set test_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] markhor_test_mode_buffer]
set test_output [odb::dbNet_create $block markhor_test_mode]
[$test_buffer findITerm A] connect $test_net
[$test_buffer findITerm Y] connect $test_output
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $test_output
}
$test_buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
$test_buffer setPlacementStatus PLACED
puts "markhor test_mode buffer: [llength $loads] loads"

detailed_placement
puts "markhor clock centre: [llength $centre_cells] cells moved"

# The tree builder moves a clock's root driver towards its sinks. On route_5
# it took the clk_half mux 42 um west, the clk_qtr mux 30 um south and the
# core mux 28 um north of the dividers, so the divided clocks crossed the
# block twice. The muxes are held where they were legalised.
foreach inst $centre_cells {
  if {[string match u_clock_reset.u_*_mux.* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# memory clock pins
# The tree builder puts every memory on a macro tree of its own, which clocks
# them up to 150 ps away from the flops that drive them. They are taken off
# here and hung on the register trees in clock.tcl.
set ::markhor_memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || ![string match *clk* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend ::markhor_memory_clocks [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "markhor memory clocks: [llength $::markhor_memory_clocks] pins taken off their nets"
