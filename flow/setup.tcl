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
