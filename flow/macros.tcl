# Memory placement from the data flow
source $::env(FLOW_DIR)/setup.tcl

lassign [core_box] core_x0 core_y0 core_x1 core_y1
set channel $::markhor_channel

# place_macro puts the pins on tracks and may round a memory past the wall it
# should stand against (a core edge or its neighbour). It is then stepped back
# a track at a time until it fits. Returns the placed box.
proc place {inst x y orientation {right ""} {top ""}} {
  lassign [core_box] core_x0 core_y0 core_x1 core_y1
  lassign [master_size $inst] width height
  if {$right eq ""} { set right $core_x1 }
  if {$top eq ""} { set top $core_y1 }
  set step 0.012
  for {set try 0} {$try < 12} {incr try} {
    $inst setPlacementStatus NONE
    if {![catch {place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation}]} {
      lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    } else {
      lassign [list $x $y [expr {$x + $width}] [expr {$y + $height}]] x0 y0 x1 y1
      set x1 [expr {$x1 + $step}]
      set y1 [expr {$y1 + $step}]
    }
    set fits 1
    if {$x1 > $right + 1e-6} { set x [expr {$x - $step}]; set fits 0 }
    if {$y1 > $top + 1e-6} { set y [expr {$y - $step}]; set fits 0 }
    if {$x0 < $core_x0 - 1e-6} { set x [expr {$x + $step}]; set fits 0 }
    if {$y0 < $core_y0 - 1e-6} { set y [expr {$y + $step}]; set fits 0 }
    if {$fits && [$inst isPlaced]} {
      $inst setPlacementStatus FIRM
      return [list $x0 $y0 $x1 $y1]
    }
  }
  error "[$inst getName] does not fit below $top um and left of $right um"
}

# north band, path pair at the west end
# Every memory has its pins on its west edge (M4), so it is placed R0 or MY
# only. A facing pair is MY then R0, with the pins of both on the channel
# between them, where the logic that reads them is placed. The north memories
# stand flush with the core edges, so that no short rows without taps are left
# beside them.
lassign [memories u_path_ram*] path0 path1
lassign [master_size $path0] path_width path_height
set x $core_x0
set y [expr {$core_y1 - $path_height}]
place $path0 $x $y MY
set x [expr {$x + $path_width + $channel}]
place $path1 $x $y R0
set path_east [expr {$x + $path_width}]

# north band, state register files stacked two high as a facing pair
# The service-time register file continues the west stack below the band, with
# its pins on the same channel.
lassign [memories u_state_ram*] state0 state1 state2 state3
lassign [master_size $state0] state_width state_height
set west_column [expr {$path_east + $channel}]
set east_column [expr {$west_column + $state_width + $channel}]
set bottom [lindex [place $state0 $west_column [expr {$core_y1 - $state_height}] MY] 1]
set bottom [lindex [place $state1 $west_column [expr {$bottom - $state_height}] MY "" $bottom] 1]
set service [memories u_service_ram*]
place $service $west_column [expr {$bottom - $state_height}] MY "" $bottom
set bottom [lindex [place $state2 $east_column [expr {$core_y1 - $state_height}] R0] 1]
place $state3 $east_column [expr {$bottom - $state_height}] R0 "" $bottom
set state_east [expr {$east_column + $state_width}]

# north band, profile pair at the east end
lassign [memories u_profile_ram*] profile0 profile1
lassign [master_size $profile0] profile_width profile_height
set x [expr {$core_x1 - $profile_width}]
set y [expr {$core_y1 - $profile_height}]
place $profile1 $x $y R0
set x [expr {$x - $channel - $profile_width}]
place $profile0 $x $y MY
# The gap between the state stacks and the profile pair takes all the width
# left over, for the loop logic, the clock centre and the north pins.
if {$x < $state_east + $channel} {
  error "profile pair at $x um leaves less than a channel after the state stacks at $state_east um"
}

# south-east corner, source memories in two facing pairs, back to back
# One generator lane works in each channel.
lassign [memories u_source_ram*] source0 source1 source2 source3
lassign [master_size $source0] source_width source_height
set x [expr {$core_x1 - $source_width}]
place $source3 $x $core_y0 R0
set x [expr {$x - $channel - $source_width}]
set wall [lindex [place $source2 $x $core_y0 MY] 0]
set x [expr {$wall - $source_width}]
place $source1 $x $core_y0 R0 $wall
set x [expr {$x - $channel - $source_width}]
place $source0 $x $core_y0 MY

# The service register file must not share a column with a source memory, since
# the band between them would be narrower than the file.
set service_east [lindex [box_microns [$service getBBox]] 2]
set x [lindex [box_microns [$source0 getBBox]] 0]
if {$service_east + 2 * $::markhor_halo > $x} {
  error "service register file ends at $service_east um, over the source memories from $x um"
}
