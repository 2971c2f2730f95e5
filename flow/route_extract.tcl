# Extraction of the first detailed routing, in a session of its own
#
# flow/route_eco.tcl runs this on the database that it has just written.
# extract_parasitics drops the router's patches (the short pieces of metal
# that meet the minimum-area and end-of-line rules) from the database that it
# extracts, so it may not run in the routing session, whose database the flow
# writes as 5_2_route.odb. The SPEF is written under a temporary name and
# moved into place at the end, so a crash leaves no SPEF and the routing
# session fails without it.
read_db $::env(RESULTS_DIR)/$::env(MARKHOR_EXTRACT_ODB)

# The technology LEF has no via resistance, so the kit's values (setRC.tcl,
# in kilohms) go on the cut layers for the extraction.
set file [open $::env(PLATFORM_DIR)/setRC.tcl]
set text [read $file]
close $file
set vias 0
foreach {-> via kilohms} [regexp -all -inline {set_layer_rc -via (V\d) -resistance (\S+)} $text] {
  [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
  incr vias
}
if {!$vias} { error "route extract: no via resistance found in setRC.tcl" }

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set temp $::env(MARKHOR_EXTRACT_SPEF).[pid]
write_spef $temp
file rename -force $temp $::env(MARKHOR_EXTRACT_SPEF)
puts "markhor route extract: [file tail $::env(MARKHOR_EXTRACT_SPEF)] written"
