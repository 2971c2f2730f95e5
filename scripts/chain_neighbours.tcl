# Scan chain links, clock leaves and shift-mode hold at each scan input, for
# scripts/chain_neighbours.py. The caller sets chain_odb, chain_libs,
# chain_spef, chain_sdc and chain_records.

foreach lib $chain_libs {
  read_liberty $lib
}
read_db $chain_odb
set block [ord::get_db_block]
set records [open $chain_records w]

proc plain {name} { string map {\\ {}} $name }

proc is_repeater {inst} {
  expr {[string match hold* [$inst getName]] || [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return NULL
}

# Leaf net, first clock gate and tree of a register: the tree is the net
# where the clock leaves its mux, as the scan stitching names it.
proc clock_place {inst} {
  set leaf [[$inst findITerm CLK] getNet]
  if {$leaf eq "NULL"} { return [list - - -] }
  set gate -
  set net $leaf
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      if {$gate eq "-"} { set gate [plain [$cell getName]] }
      set net [[$cell findITerm CLK] getNet]
    } elseif {[is_repeater $cell]} {
      set net [[input_of $cell] getNet]
    } else {
      break
    }
  }
  list [plain [$leaf getName]] $gate [plain [$net getName]]
}

# Walks back from a scan input through repeaters to the element or port that
# drives it, counting the hold cells on the way.
proc scan_source {iterm} {
  set net [$iterm getNet]
  set holds 0
  set repeaters 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [plain [$bterm getName]] - $holds $repeaters] }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    if {[is_repeater $cell]} {
      incr repeaters
      if {[string match hold* [$cell getName]]} { incr holds }
      set net [[input_of $cell] getNet]
      continue
    }
    return [list cell [plain [$cell getName]] [[$driver getMTerm] getName] $holds $repeaters]
  }
  list none - - $holds $repeaters
}

# registers and links
set scan_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [plain [$inst getName]]
  if {![regexp {^(SDF|DFF|DHL|DLL|ASYNC_DFF)} $master]} continue
  lassign [clock_place $inst] leaf gate root
  puts $records "REGISTER $name $master $leaf $gate $root"
  if {[string match SDFH* $master]} {
    set pin SI
  } elseif {[string match scan_lockup_* $name]} {
    set pin D
  } else {
    continue
  }
  puts $records "LINK $name $pin [join [scan_source [$inst findITerm $pin]]]"
  dict set scan_pins "$name/$pin" 1
}
foreach inst [$block getInsts] {
  if {![regexp {^scan_out_gate_(\d+)$} [$inst getName] -> chain]} continue
  puts $records "SCANOUT $chain [join [scan_source [$inst findITerm A]]]"
}

# timing
set ::clock_tree_built 1
read_spef $chain_spef
read_sdc $chain_sdc
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Rising-edge arrival of clk_scan at a clock pin, in ps: the earliest (min)
# or latest (max) over the clock paths into it.
proc clock_arrival {pin side} {
  set found ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ clk_scan \^ \(clock prop\)} [$path tag]]} continue
      set time [expr {[$path arrival] * 1e12}]
      if {$found eq "" || ($side eq "min" ? $time < $found : $time > $found)} { set found $time }
    }
    $paths finish
  }
  expr {$found eq "" ? "-" : $found}
}

# Worst hold path into each scan input. Point arrivals are in ps, the PathEnd
# methods in seconds.
puts $records [format "WORST %.4f" [expr {[sta::worst_slack_cmd min] * 1e12}]]
set timed {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1] {
  set pin [get_full_name [$path_end pin]]
  if {![dict exists $scan_pins $pin]} continue
  if {[dict exists $timed $pin] && [$path_end slack] >= [[dict get $timed $pin] slack]} continue
  dict set timed $pin $path_end
}
dict for {pin path_end} $timed {
  set points [get_property $path_end points]
  set first [lindex $points 0]
  set hold_delay 0.0
  set previous ""
  foreach point $points {
    set point_pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {![$point_pin is_top_level_port] && [string match hold* [get_full_name [get_cells -of_objects $point_pin]]]
        && [get_property $point_pin direction] eq "output"} {
      set hold_delay [expr {$hold_delay + $arrival - $previous}]
    }
    set previous $arrival
  }
  puts $records [format "HOLD %s %s %.4f %.4f %.4f %.4f %.4f %s %.4f %.4f" $pin \
    [get_full_name [get_property $path_end startpoint]] \
    [expr {[$path_end slack] * 1e12}] [expr {[$path_end margin] * 1e12}] \
    [expr {[$path_end target_clk_delay] * 1e12}] [expr {[$path_end data_required_time] * 1e12}] \
    [expr {[$path_end data_arrival_time] * 1e12}] [get_full_name [get_property $first pin]] \
    [get_property $first arrival] $hold_delay]
}

# arrivals with the SDC's derates, then nominal
set clock_pins [all_registers -clock_pins]
foreach pin $clock_pins {
  puts $records [format "ARRIVAL %s %s %s" [get_full_name $pin] [clock_arrival $pin min] [clock_arrival $pin max]]
}
unset_timing_derate
sta::worst_slack_cmd min
foreach pin $clock_pins {
  puts $records [format "NOMINAL %s %s" [get_full_name $pin] [clock_arrival $pin max]]
}
puts $records DONE
close $records
