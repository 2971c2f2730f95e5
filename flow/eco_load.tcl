# Routed database for a change, timed as the sign-off times it
#
# The SDCs take their port budgets from the registers' mean clock arrival
# when they are read, so they are read here after the extracted parasitics.
# Read first, as load_design does, the budgets counted from placement
# estimates and the shift-mode input holds came out 2 endpoints under the
# margin where the sign-off found 668.
#
# With SPEF given, that extraction is read instead of extracting again.
proc markhor_eco_load {odb sdc corner {spef ""}} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
  }
  read_db $::env(RESULTS_DIR)/$odb
  source $::env(PLATFORM_DIR)/setRC.tcl

  # The technology LEF has no via resistance, so the kit's values
  # (setRC.tcl, in kilohms) go on the cut layers.
  set file [open $::env(PLATFORM_DIR)/setRC.tcl]
  set text [read $file]
  close $file
  set vias 0
  foreach {-> via kilohms} [regexp -all -inline {set_layer_rc -via (V\d) -resistance (\S+)} $text] {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
    incr vias
  }
  if {!$vias} { error "no via resistance found in setRC.tcl" }

  if {$spef ne ""} {
    set ::markhor_spef ""
    read_spef $spef
  } else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set ::markhor_spef $::env(RESULTS_DIR)/[file rootname $odb]_[pid].spef
    write_spef $::markhor_spef
    read_spef $::markhor_spef
  }

  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}
