# Shared floorplan figures and queries for the flow hooks, in microns

set ::markhor_keepout 30.0
set ::markhor_channel 16.0
set ::markhor_halo 2.0
set ::markhor_pin_clearance 2.0

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# {x0 y0 x1 y1} of a database box, in microns
proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc core_box {} {
  return [box_microns [[ord::get_db_block] getCoreArea]]
}

proc die_box {} {
  return [box_microns [[ord::get_db_block] getDieArea]]
}

# The port's voltage monitor sits in the south-west corner of the core.
proc keepout_box {} {
  lassign [core_box] x0 y0
  return [list $x0 $y0 [expr {$x0 + $::markhor_keepout}] [expr {$y0 + $::markhor_keepout}]]
}

# Memory instances whose name matches the pattern, sorted by name
proc memories {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "no memory matches $pattern"
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc master_size {inst} {
  set master [$inst getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# A buffer named name, driven from net, takes over the load pins. insert_buffer
# stops here with EST-0104 once parasitics are estimated, so the buffer is
# built in the database. Its output net must not share its name, which a
# Verilog netlist cannot hold.
proc add_buffer {master name net loads x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Registers at the ends of the worst setup paths in SLVT
# Timing repair resizes the cells that drive a path, so it leaves the
# capturing register as synthesis chose it, and often the launching one too:
# on the tree step of the first build of the current placement the worst
# clk_core path (rate_c4 to service_c5, -33 ps at SS) started and ended on
# LVT SDFHx1. The SLVT twin has the same footprint and pins; at SS it takes
# about 12 ps less from clock to output and 5 ps less setup time (cell
# tables). Every register that launches or captures a path with less than
# margin ps of setup slack at the slow corner is moved to SLVT. The dividers
# stay as they are, since their output is the divided clocks' latency, and so
# do registers whose clock is not one of the sign-off's functional clocks.
# Hold is repaired after this in every stage that calls it.
proc markhor_critical_registers {margin} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set names {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 8 \
                      -unique_paths_to_endpoint -slack_max $margin] {
    foreach point [list [get_property $path_end startpoint] [get_property $path_end endpoint]] {
      set cells [get_cells -quiet -of_objects $point]
      if {[llength $cells]} { dict set names [get_full_name $cells] 1 }
    }
  }
  set swapped 0
  foreach name [dict keys $names] {
    set inst [sta::sta_to_db_inst [sta::find_instance $name]]
    if {$inst eq "NULL" || [string match u_clock_reset.* $name]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^((?:SDF|DFF)\S+)_ASAP7_75t_(L|R)$} $master -> base vt]} continue
    set fast [$db findMaster ${base}_ASAP7_75t_SL]
    if {$fast eq "NULL"} continue
    $inst swapMaster $fast
    incr swapped
  }
  puts "markhor critical registers: $swapped of [dict size $names] registers at paths under $margin ps to SLVT"
  return $swapped
}
