set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

# list banks and history by their macro
set banks {}
set history {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { lappend banks $inst }
    fakeram7_256x32 { lappend history $inst }
  }
}
if {[llength $banks] != 2 || [llength $history] != 1} {
  error "expected two fakeram_256x64 and one fakeram7_256x32, found [llength $banks] and [llength $history]"
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
set column [list [lindex $banks 1] [lindex $history 0] [lindex $banks 0]]

# column centred on the core height, flush with its east edge, stacked from the south
set gap $::env(MACRO_COLUMN_GAP)
set column_height [expr {2 * $gap}]
foreach inst $column {
  set column_height [expr {$column_height + [[$inst getMaster] getHeight] / double($dbu)}]
}

# a multiple of 2.16 um puts the macro on a row and on the M4 tracks of its pins
set step 2.16
set y [expr {round(($core_middle - $column_height / 2.0) / $step) * $step}]
foreach inst $column {
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set x [expr {floor(($core_right - $width) / 0.054) * 0.054}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $::env(MACRO_ORIENTATION) -exact
  set y [expr {ceil(($y + $height + $gap) / $step) * $step}]
}

# keep-out around each macro
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
foreach inst $column {
  set box [$inst getBBox]
  set x0 [expr {max([$core xMin], [$box xMin] - round($halo_x * $dbu)) / double($dbu)}]
  set y0 [expr {max([$core yMin], [$box yMin] - round($halo_y * $dbu)) / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y1 [expr {min([$core yMax], [$box yMax] + round($halo_y * $dbu)) / double($dbu)}]
  create_blockage -region [list $x0 $y0 $x1 $y1]
}
