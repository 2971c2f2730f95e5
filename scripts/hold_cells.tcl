# Hold cells of a database and the sinks they serve, for scripts/hold_cells.py.
# The caller sets hold_odb, hold_records, hold_libs, hold_spef, hold_setrc,
# hold_sdc and hold_mode. With hold_sdc empty only the netlist is walked, and
# with hold_spef empty the wires are estimated as in the flow's hold step.

foreach lib $hold_libs {
  read_liberty $lib
}
read_db $hold_odb
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set records [open $hold_records w]

proc plain {name} { string map {\\ {}} $name }

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# Repeaters are passed on the way to a sink: hold cells, buffers and the HB
# delay cells under any name.
proc is_repeater {inst} {
  expr {[string match hold* [$inst getName]] || [regexp {^(BUF|HB)} [[$inst getMaster] getName]]}
}

# cells
set hold_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $microns / $microns}]
  if {[string match hold* [$inst getName]]} {
    lappend hold_cells $inst
    puts $records [format "HOLD %s %s %.6f" [plain [$inst getName]] [$master getName] $area]
  } elseif {[string match HB* [$master getName]]} {
    puts $records [format "DELAY %s %s %.6f" [plain [$inst getName]] [$master getName] $area]
  }
}

# sinks, walked forward from each hold cell
set sink_pins {}
foreach inst $hold_cells {
  set name [plain [$inst getName]]
  set pending [list [output_net $inst]]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[is_repeater $load]} {
        lappend pending [output_net $load]
        continue
      }
      set pin "[plain [$load getName]]/[[$iterm getMTerm] getName]"
      puts $records "SINK $name pin $pin [[$load getMaster] getName]"
      dict set sink_pins $pin 1
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "OUTPUT"} continue
      puts $records "SINK $name port [plain [$bterm getName]] -"
      dict set sink_pins [plain [$bterm getName]] 1
    }
  }
}
puts $records "WALKED [llength $hold_cells] [dict size $sink_pins]"

if {$hold_sdc eq ""} {
  puts $records DONE
  close $records
  exit
}

# timing
# The port budgets of the SDC count from the clock arrivals at the time it is
# read, so the SPEF goes first. The estimate needs the clocks to find the
# clock nets, and comes after the SDC as in the flow's hold step.
set ::clock_tree_built 1
if {$hold_spef ne ""} {
  read_spef $hold_spef
  read_sdc $hold_sdc
} else {
  read_sdc $hold_sdc
  source $hold_setrc
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} { return - }
  get_name $clock
}

# Hold-cell delay on a path, from the arrivals either side of each hold cell.
# The points give arrivals in the libraries' ps, while the PathEnd methods
# below return seconds.
proc hold_delay {path_end} {
  set delay 0.0
  set count 0
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {![$pin is_top_level_port]} {
      set inst [get_full_name [get_cells -of_objects $pin]]
      if {[string match hold* $inst] && [get_property $pin direction] eq "output" && $previous ne ""} {
        set delay [expr {$delay + $arrival - $previous}]
        incr count
      }
    }
    set previous $arrival
  }
  list $delay $count
}

proc cell_name {pin} {
  if {[$pin is_top_level_port]} { return - }
  get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]
}

proc emit_end {kind sink path_end} {
  lassign [hold_delay $path_end] delay count
  set pin [$path_end pin]
  puts $::records [format "%s %s %s %s %s %.4f %s %s %.4f %d" $kind $::hold_mode $sink \
    [get_full_name $pin] [cell_name $pin] [expr {[$path_end slack] * 1e12}] \
    [clock_name [get_property $path_end startpoint_clock]] [clock_name [get_property $path_end endpoint_clock]] \
    $delay $count]
}

puts $records [format "WORST %s %.4f" $hold_mode [expr {[sta::worst_slack_cmd min] * 1e12}]]

# worst hold path into each endpoint that a hold cell serves
set timed {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1] {
  set pin [get_full_name [$path_end pin]]
  if {![dict exists $sink_pins $pin]} continue
  if {[dict exists $timed $pin] && [$path_end slack] >= [[dict get $timed $pin] slack]} continue
  dict set timed $pin $path_end
}
dict for {pin path_end} $timed {
  emit_end END $pin $path_end
}

# Sinks that are no endpoint are timed through, at the worst endpoint beyond.
foreach pin [dict keys $sink_pins] {
  if {[dict exists $timed $pin]} continue
  set object [get_pins -quiet $pin]
  if {$object eq ""} { set object [get_ports -quiet $pin] }
  if {$object eq ""} {
    puts $records "LOST $hold_mode $pin"
    continue
  }
  set ends [find_timing_paths -path_delay min -through $object -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    puts $records "UNTIMED $hold_mode $pin"
    continue
  }
  set worst [lindex $ends 0]
  foreach path_end $ends {
    if {[$path_end slack] < [$worst slack]} { set worst $path_end }
  }
  emit_end THROUGH $pin $worst
}
puts $records DONE
close $records
