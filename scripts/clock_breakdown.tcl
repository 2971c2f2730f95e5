# Clock network walk for scripts/clock_breakdown.py, one line for each pin

# Latencies are nominal, as in scripts/clock_report.py.
unset_timing_derate
report_worst_slack -max

# Latest arrival of an edge at a pin, in ps from the launching clock edge, over
# the clock paths of the given clocks. A divided clock is traced back to the
# port through its divider, where only its master's clock tags exist.
proc clock_arrival {pin edge family} {
  set found ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator $edge max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \((clock prop|genclk)\)} [$path tag] -> clock mark]} continue
      if {[lsearch -exact $family $clock] < 0} continue
      set edge_time [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
      set time [expr {([$path arrival] - $edge_time) * 1e12}]
      if {$found eq "" || $time > $found} { set found $time }
    }
    $paths finish
  }
  return $found
}

# The enabled arcs into a pin that carry the clock, each as {from_pin from_edge role}
proc clock_fanin {pin edge family} {
  set found {}
  foreach vertex [$pin vertices] {
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
      set arc_set [$edges next]
      if {[$arc_set is_disabled_constant] || [$arc_set is_disabled_constraint] || [$arc_set is_disabled_loop]} continue
      set role [$arc_set role]
      if {$role ni {wire combinational {Reg Clk to Q}}} continue
      foreach arc [$arc_set timing_arcs] {
        if {[$arc to_edge_name] ne $edge} continue
        set from [$arc_set from_pin]
        set from_edge [$arc from_edge_name]
        if {[clock_arrival $from $from_edge $family] eq ""} continue
        lappend found [list $from $from_edge $role]
      }
    }
    $edges finish
  }
  return [lsort -unique $found]
}

proc cell_name {pin} {
  if {[$pin is_top_level_port]} { return - }
  set cell [get_lib_cells -quiet -of_objects [get_cells -quiet -of_objects $pin]]
  if {$cell eq ""} { return - }
  return [get_name $cell]
}

# Walk from a pin back to the clock port, one NODE line for each pin not yet
# seen: clock, pin, edge, arrival, the pin ahead of it, the arc's role, cell.
proc walk_back {clock pin edge family} {
  while {1} {
    set name [get_full_name $pin]
    if {[info exists ::seen($clock,$name,$edge)]} break
    set ::seen($clock,$name,$edge) 1
    set arrival [clock_arrival $pin $edge $family]
    if {$arrival eq ""} {
      puts "MISSING arrival $clock $name $edge"
      return
    }
    set fanin [clock_fanin $pin $edge $family]
    if {[llength $fanin] == 0} {
      if {![$pin is_top_level_port]} {
        puts "MISSING clock arc into $name on the way back from a $clock sink"
        return
      }
      puts [format "NODE %s %s %s %.3f - port -" $clock $name $edge $arrival]
      break
    }
    # In a tree there is one clock arc into a pin. The latest is kept if not.
    set best {}
    set best_time ""
    foreach entry $fanin {
      lassign $entry from from_edge role
      set time [clock_arrival $from $from_edge $family]
      if {$best_time eq "" || $time > $best_time} {
        set best $entry
        set best_time $time
      }
    }
    if {[llength $fanin] > 1} {
      puts "FANIN $clock $name [llength $fanin]"
    }
    lassign $best from from_edge role
    set role [string map {{ } _} $role]
    puts [format "NODE %s %s %s %.3f %s %s %s %s" $clock $name $edge $arrival [get_full_name $from] $from_edge \
      $role [cell_name $pin]]
    set pin $from
    set edge $from_edge
  }
}

# Clock gates and the dividers sit ahead of the trees and are no sinks, as in
# scripts/clock_report.py.
set dividers {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} continue
  foreach source [get_property $clock sources] {
    foreach cell [get_fanin -to $source -flat -only_cells] {
      lappend dividers [get_full_name $cell]
    }
  }
}

proc is_sink {pin} {
  set instance [get_cells -of_objects $pin]
  if {[lsearch -exact $::dividers [get_full_name $instance]] >= 0} { return 0 }
  set cell [get_name [get_lib_cells -of_objects $instance]]
  if {[string match ICG* $cell]} { return 0 }
  foreach net [get_nets -quiet -of_objects $pin] {
    if {[llength [get_ports -quiet -of_objects $net]]} { return 0 }
  }
  return 1
}

# sinks
foreach clock $breakdown_clocks {
  if {![llength [get_clocks -quiet $clock]]} {
    puts "MISSING clock $clock"
    continue
  }
  # OpenSTA gives no master in Tcl, so a divided clock's walk takes every
  # primary clock ahead of its root.
  set family [list $clock]
  if {[get_property [get_clocks $clock] is_generated]} {
    foreach other [all_clocks] {
      if {![get_property $other is_generated]} { lappend family [get_name $other] }
    }
  }
  puts "FAMILY $clock $family"
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {![is_sink $pin]} continue
    set name [get_full_name $pin]
    set arrival [clock_arrival $pin rise [list $clock]]
    if {$arrival eq ""} {
      puts "MISSING arrival $clock $name rise"
      continue
    }
    walk_back $clock $pin rise $family
    puts [format "SINK %s %s %.3f %s" $clock $name $arrival [cell_name $pin]]

    # The walk must follow the timer's own latest clock path below the root.
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    set timer_path ""
    set latest ""
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> tag_clock] || $tag_clock ne $clock} continue
      set time [$path arrival]
      if {$latest eq "" || $time > $latest} {
        set latest $time
        set timer_path [lmap step [$path pins] {get_full_name $step}]
      }
    }
    $paths finish
    puts "TIMER $clock $name [join $timer_path { }]"
    incr count
  }
  puts "SINKS $clock $count"
}

# crossing paths, from the worst path into each endpoint
foreach {from to} $breakdown_crossings {
  if {![llength [get_clocks -quiet $from]] || ![llength [get_clocks -quiet $to]]} {
    puts "MISSING clock $from or $to"
    continue
  }
  set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
    -group_path_count 1000000 -endpoint_path_count 1]
  foreach end $ends {
    set start [get_full_name [get_cells -of_objects [get_property $end startpoint]]]
    set finish [get_full_name [get_cells -of_objects [get_property $end endpoint]]]
    puts "CROSSING $from $to $start $finish"
  }
  puts "CROSSINGS $from $to [llength $ends]"
}
puts DONE
