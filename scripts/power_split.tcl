# Clock cells, registers and power of each instance, for scripts/power_split.py.
# The caller sets split_task (groups or power), split_odb, split_libs,
# split_spef, split_sdc, split_activity and split_records.

foreach lib $split_libs {
  read_liberty $lib
}
read_db $split_odb
set records [open $split_records w]

proc plain {object} { string map {\\ {}} [get_full_name $object] }

# clock cells and registers of one mode
if {$split_task eq "groups"} {
  set ::clock_tree_built 1
  read_sdc $split_sdc
  set_propagated_clock [all_clocks]
  foreach inst [get_cells *] {
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
      set clocks [get_property $pin clocks]
      if {[llength $clocks]} {
        puts $records "CLOCK [plain $inst] [join [lsort -unique [lmap clock $clocks {get_name $clock}]] ,]"
        break
      }
    }
  }
  foreach inst [all_registers -cells] {
    puts $records "REGISTER [plain $inst]"
  }
  puts $records DONE
  close $records
  exit
}

# power
if {$split_spef ne ""} {
  read_spef $split_spef
}

# The power session takes the port drivers and loads of the SDC and no
# clocks. With clocks defined, OpenSTA would toggle every clock pin at the
# SDC's rate, where the workload stops clk_scan and gates the trees.
set sdc [open $split_sdc]
foreach line [split [read $sdc] \n] {
  if {[regexp {^\s*set_(load|driving_cell)\s} $line]} { eval $line }
}
close $sdc

# The sign-off's activity script keeps its table in the namespace ::so.
namespace eval ::so {}
source $split_activity

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set scene [sta::cmd_scene]
set pins 0
set unannotated 0
foreach inst [sta::network_leaf_instances] {
  set name [plain $inst]
  set master [[sta::sta_to_db_inst $inst] getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $microns / $microns}]
  if {[$inst liberty_cell] eq "NULL"} {
    puts $records [format "NOLIB %s %s %.6f" $name [$master getName] $area]
    continue
  }
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  puts $records [format "POWER %s %s %.6f %.6e %.6e %.6e %.6e" $name [$master getName] $area \
    $internal $switching $leakage $total]
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pins
    if {[lindex [get_property $pin activity] 2] ne "user"} { incr unannotated }
  }
}
puts $records "PINS $pins $unannotated"
puts $records DONE
close $records
