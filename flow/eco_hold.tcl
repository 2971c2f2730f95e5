# Hold candidates on the routed database, at the fast corner alone
#
# Make runs this after detailed routing with CORNERS=fast and MARKHOR_MODE. It
# extracts the routed nets as flow/eco.tcl does, and for every endpoint whose
# hold slack is under the margin it lists the cells on the worst hold path
# that could take a slower threshold voltage (a logic cell or buffer that is
# not RVT already). flow/eco.tcl then swaps those of them whose setup slack at
# the slow corner can pay for it. Nothing is changed here.
source $::env(FLOW_DIR)/eco_load.tcl
markhor_eco_load 5_2_route_drt.odb $::env(RESULTS_DIR)/markhor_$::env(MARKHOR_MODE).sdc fast

puts "markhor eco hold $::env(MARKHOR_MODE) at the fast corner"
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay min -group_path_count 10 -format end

# cells on the worst hold path of each endpoint under the margin
set candidates {}
set endpoints 0
set ends [open $::env(RESULTS_DIR)/5_eco_hold_ends_$::env(MARKHOR_MODE).txt w]
foreach path_end [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
                    -slack_max $::env(MARKHOR_ECO_HOLD_MARGIN)] {
  incr endpoints
  puts $ends [get_full_name [$path_end pin]]
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin direction] ne "output"} continue
    # an output port has no cell
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL"} continue
    set cell [[$inst getMaster] getName]
    if {![regexp {^(INV|BUF|HB|AND|OR|NAND|NOR|XOR|XNOR|AO|OA|AOI|OAI|MAJ|A2O|O2A)\S*_ASAP7_75t_(L|SL)$} $cell]} continue
    # the clock network keeps its LVT cells
    set clock 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clock 1 }
    }
    if {$clock} continue
    dict set candidates [$inst getName] $cell
  }
}
close $ends
set out [open $::env(RESULTS_DIR)/5_eco_hold_$::env(MARKHOR_MODE).txt w]
dict for {name cell} $candidates {
  puts $out [list $name $cell]
}
close $out
puts "markhor eco hold $::env(MARKHOR_MODE): $endpoints endpoints under the margin, [dict size $candidates] candidate cells"

file delete $::markhor_spef
