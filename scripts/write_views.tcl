# Hand-off views of a routed markhor_hpe database, one corner a session

# libraries
# Only the corner's own libraries are read. With several corners loaded, the
# fast view gets the slow clock-to-output, which hides hold misses at the top.
# The typical corner reads the run's copies of the sequential views without
# the ICG condition, as the flow does at SS and FF. The memories have one
# Liberty view, which serves every corner.
set corner $::env(VIEWS_CORNER)
switch -- $corner {
  slow { set libs $::env(SLOW_LIB_FILES) }
  fast { set libs $::env(FAST_LIB_FILES) }
  typical {
    set libs {}
    foreach lib $::env(TC_NLDM_LIB_FILES) {
      if {[string match *_SEQ_* [file tail $lib]]} {
        set lib $::env(VIEWS_LIB_DIR)/[file tail $lib]
      }
      lappend libs $lib
    }
    lappend libs {*}$::env(ADDITIONAL_LIBS)
  }
  default { error "VIEWS_CORNER is $corner, not slow, typical or fast" }
}
foreach lib $libs {
  read_liberty $lib
}

# design
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set out $::env(VIEWS_DIR)

# parasitics
# make copies the flow's SPEF to each corner's name. Without it, every session
# extracts its own. The kit's rules hold one process corner, so the three
# extractions give the same parasitics. Extraction leaves a .totCap file in
# the working folder, hence the cd.
set spef $out/markhor_hpe_$corner.spef
if {![file exists $spef]} {
  cd $::env(VIEWS_WORK)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}
read_spef $spef

# A SPEF from before a rename of nets leaves those nets without parasitics and
# only warns, so a routed net that has none stops the run.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set missing {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  set term [$block findITerm $name]
  if {$term eq "NULL"} {
    set term [$block findBTerm $name]
  }
  if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
  set net [$term getNet]
  if {[$net getWire] ne "NULL"} {
    lappend missing [$net getName]
  }
}
if {[llength $missing]} {
  error "[llength $missing] routed nets have no parasitics in $spef\
    ([join [lrange $missing 0 4] {, }]): the SPEF does not match the database, so give SPEF= to extract"
}

# hand-off constraints
# A mode session reads the committed SDC as the flow does after the tree, so
# that the port budgets take their reference pins from the routed clock tree
# at SS, and writes it back as plain commands for the chip top.
if {[info exists ::env(VIEWS_MODE)]} {
  if {$corner ne "slow"} {
    error "a mode session reads the slow corner, not $corner"
  }
  set mode $::env(VIEWS_MODE)
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_CONSTRAINTS)/markhor_hpe_$mode.sdc
  set_propagated_clock [all_clocks]
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  write_sdc -no_timestamp -digits 4 $out/markhor_hpe_$mode.sdc
  exit
}

# constraints
# The run-time copy of the functional SDC has no set_driving_cell, because
# write_timing_model would add the clock port's driver to every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# timing model
write_timing_model -library_name markhor_hpe_$corner -cell_name markhor_hpe $out/markhor_hpe_$corner.lib

if {$corner ne "slow"} {
  exit
}

# abstract
write_abstract_lef -bloat_occupied_layers $out/markhor_hpe.lef

# netlists
# The physical netlist keeps the fill, tap and decap cells and the supplies.
source $::env(SCRIPTS_DIR)/util.tcl
write_verilog -remove_cells [find_physical_only_masters] $out/markhor_hpe.v
write_verilog -include_pwr_gnd $out/markhor_hpe_physical.v

# library list for the check
set list [open $::env(VIEWS_WORK)/libraries_slow.txt w]
puts $list [join $libs \n]
close $list

# clock domains
# A port row names its side. Other tables of the document also begin with a
# port name, so the side keeps them out.
set domains {}
set interface [open $::env(VIEWS_INTERFACE)]
foreach line [split [read $interface] \n] {
  if {[regexp {^``(\w+)(?:\[\d+:\d+\])?``\s+(?:in|out)\s+(?:north|south|east|west)\s+(\S+)} $line -> name clock]} {
    dict set domains $name [string trim $clock ()]
  }
}
close $interface

# placed pins
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  regsub {\[\d+\]$} $name {} base
  if {![dict exists $domains $base]} {
    error "$name is missing from the port table of $::env(VIEWS_INTERFACE)"
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set gaps [list \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  dict set pins $name [dict create \
    direction [string tolower [$bterm getIoType]] \
    side [lindex [lsort -stride 2 -index 1 -integer $gaps] 0] \
    layer [[$box getTechLayer] getName] \
    x [expr {(([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]) / $dbu}] \
    y [expr {(([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]) / $dbu}] \
    clock [dict get $domains $base]]
}

# pin list
set order {north 0 west 1 east 2 south 3}
set rows {}
dict for {name pin} $pins {
  dict with pin {
    set along [expr {$side in {west east} ? $y : $x}]
    lappend rows [list [dict get $order $side] $along \
      [format "%s,%s,%s,%s,%.3f,%.3f,%s" $name $direction $side $layer $x $y $clock]]
  }
}
set table [open $out/markhor_hpe_pins.csv w]
puts $table "port,direction,side,layer,x_um,y_um,clock"
foreach row [lsort -index 0 -integer [lsort -index 1 -real $rows]] {
  puts $table [lindex $row 2]
}
close $table
puts "markhor views: [llength $rows] signal pins"

# neighbour pin orders
# Both neighbours abut a vertical edge, so each file runs from south to north.
foreach {prefix side neighbour} {ig_ west "packet parser" cal_ east "calendar block"} {
  set rows {}
  dict for {name pin} $pins {
    if {[string match $prefix* $name]} {
      lappend rows [list $name [dict get $pin y] [dict get $pin direction] [dict get $pin layer]]
    }
  }
  set table [open $out/markhor_hpe_${side}_pins.csv w]
  puts $table "# markhor_hpe $side edge, facing the $neighbour: the $prefix pins from south to north,\
    y_um is the pin centre above the lower-left corner of the die"
  puts $table "order,port,direction,layer,y_um"
  set index 0
  foreach row [lsort -real -index 1 [lsort -dictionary -index 0 $rows]] {
    lassign $row name y direction layer
    puts $table [format "%d,%s,%s,%s,%.3f" [incr index] $name $direction $layer $y]
  }
  close $table
  puts "markhor views: $index $prefix pins on the $side edge"
}
