set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

# pins stay west of the macro column and its keep-out
set column_west [$die xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set column_west [expr {min($column_west, [[$inst getBBox] xMin])}]
  }
}
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set pin_east [expr {$column_west / double($dbu) - $halo_x}]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary $names]
}

# clock and reset at the middle of the south edge
set pitch 0.432
set x [expr {$die_middle - $pitch * ([llength $::env(PIN_SOUTH_MIDDLE)] - 1) / 2.0}]
foreach name $::env(PIN_SOUTH_MIDDLE) {
  place_pin -pin_name $name -layer $::env(IO_PLACER_V) -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + $pitch}]
}

# broadcast, status and scan inputs south, outputs north
set_io_pin_constraint -pin_names [port_names $::env(PIN_SOUTH)] -region bottom:0-$pin_east
set_io_pin_constraint -pin_names [port_names $::env(PIN_NORTH)] -region top:0-$pin_east
foreach bus {bc_residual bc_cmd_data bc_cmd_addr out_i out_q} {
  set_io_pin_constraint -pin_names [port_names "$bus\[*\]"] -group -order
}
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -corner_avoidance 1.08
