set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set middle [expr {($core_bottom + $core_top) / 2.0}]
set layer $::env(IO_PLACER_H)

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

# pins along one edge from y, one step apart (negative steps run south), each on a track
set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridY]
set track_origin [expr {[lindex $tracks 0] / double($dbu)}]
set track_pitch [expr {([lindex $tracks 1] - [lindex $tracks 0]) / double($dbu)}]
proc place_edge {names x y step} {
  foreach name $names {
    set track [expr {$::track_origin + round(($y - $::track_origin) / $::track_pitch) * $::track_pitch}]
    place_pin -pin_name $name -layer $::layer -location [list $x $track] -force_to_die_boundary
    set y [expr {$y + $step}]
  }
}

# Steps are whole multiples of the track pitch, so that no two pins share a track.

# beam outputs: beam 0 at the north end, I before Q, bit 0 first
set beam_pins [port_names $::env(PIN_EAST)]
set beam_step [expr {floor(($core_top - $core_bottom) / [llength $beam_pins] / $track_pitch) * $track_pitch}]
set beam_span [expr {$beam_step * ([llength $beam_pins] - 1)}]
place_edge $beam_pins $die_right [expr {$middle + $beam_span / 2.0}] -$beam_step

# reference at the middle of the west edge
set reference [port_names $::env(PIN_WEST_MIDDLE)]
set reference_step 0.384
set reference_span [expr {$reference_step * ([llength $reference] - 1)}]
set reference_top [expr {$middle + $reference_span / 2.0}]
place_edge $reference $die_left $reference_top -$reference_step

# core_clk just south of the reference pins, at the height of the center channel
set core_clock_y [expr {$reference_top - $reference_span - 1.92}]
place_edge core_clk $die_left $core_clock_y 0

# link and its clock north of the reference, reset and scan south of core_clk
place_edge [port_names $::env(PIN_WEST_NORTH)] $die_left [expr {$reference_top + 3.84}] 0.96
place_edge [port_names $::env(PIN_WEST_SOUTH)] $die_left [expr {$core_clock_y - 3.84}] -0.96

foreach name [port_names *] {
  if {[[$block findBTerm $name] getFirstPinPlacementStatus] eq "NONE"} {
    error "pins: $name has no place"
  }
}
