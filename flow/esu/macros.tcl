set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# partitions by beam number
set partition_master esu_beam
if {[info exists ::env(PARTITION_MASTER)]} {
  set partition_master $::env(PARTITION_MASTER)
}
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    if {![regexp {g_beam\\?\[(\d+)\\?\]} [$inst getName] -> beam]} {
      error "macros: partition [$inst getName] has no beam number"
    }
    dict set partitions $beam $inst
  }
}
if {[dict size $partitions] != 8} {
  error "macros: expected 8 partitions, found [dict size $partitions]"
}
set master [[dict get $partitions 0] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

# Columns start on a multiple of 0.432 um, so that the partitions' M5 pins
# fall on the top's M5 tracks and their edges on the site grid.
set west [expr {$core_left + $::env(WEST_REGION_WIDTH)}]
set column_pitch [expr {$width + $::env(COLUMN_CHANNEL)}]
set south_row [expr {$core_bottom + $::env(EDGE_STRIP_HEIGHT)}]
set north_row [expr {$south_row + $height + $::env(CENTER_CHANNEL)}]
foreach value [list $west $column_pitch] {
  if {abs($value / 0.432 - round($value / 0.432)) > 1e-6} {
    error "macros: $value um is off the 0.432 um grid of columns"
  }
}

# north row beams 0 to 3 in R0, south row beams 4 to 7 in MX
dict for {beam inst} $partitions {
  set column [expr {$beam % 4}]
  set x [expr {$west + $column * $column_pitch}]
  if {$beam < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $north_row] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $south_row] -orientation MX -exact
  }
}
set east [expr {$west + 4 * $width + 3 * $::env(COLUMN_CHANNEL)}]
set channel_bottom [expr {$south_row + $height}]

# the outline follows the partition's, so a new partition outline needs a new DIE_AREA
if {abs($east + $::env(EAST_STRIP_WIDTH) - $core_right) > 0.001
    || abs($north_row + $height + $::env(EDGE_STRIP_HEIGHT) - $core_top) > 0.001} {
  error "macros: a partition of $width x $height um does not fit CORE_AREA $::env(CORE_AREA)"
}

# Channels between columns carry wires only. Their rows would be too narrow
# to reach straps of both nets, so they are dropped with the cut.
cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width $::env(COLUMN_CHANNEL)
for {set column 0} {$column < 3} {incr column} {
  set x0 [expr {$west + $column * $column_pitch + $width}]
  set x1 [expr {$x0 + $::env(COLUMN_CHANNEL)}]
  create_blockage -region [list $x0 $south_row $x1 $channel_bottom]
  create_blockage -region [list $x0 $north_row $x1 [expr {$north_row + $height}]]
}

# members by regular expression on the instance name, without escapes
proc place_group {name box patterns} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[regexp $pattern $plain]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {!$members} {
    error "macros: no instance for region $name"
  }
  puts "macros: region $name holds $members instances"
}

# Each column's broadcast registers and partition reset register sit in the
# center channel, under the span of the partitions' broadcast pins.
set pins_west $width
set pins_east 0
foreach mterm [$master getMTerms] {
  if {[regexp {^(bc_|rst_n)} [$mterm getName]]} {
    set box [$mterm getBBox]
    set pins_west [expr {min($pins_west, [$box xMin] / double($dbu))}]
    set pins_east [expr {max($pins_east, [$box xMax] / double($dbu))}]
  }
}
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$west + $column * $column_pitch}]
  place_group column_$column [list [expr {$x + $pins_west}] $channel_bottom [expr {$x + $pins_east}] $north_row] \
    [list "^g_column\\\[$column\\\]\\.u_broadcast\\." "^column_rst_n\\\[$column\\\]"]
}

# Output registers of each beam sit in the east strip beside its pins. The
# regions keep other cells out, so they leave a lane on the strip's west side
# where the clock tree can put the leaf buffers of the output registers.
set slice [expr {($core_top - $core_bottom) / 8.0}]
set lane_east [expr {$east + $::env(EAST_CLOCK_LANE)}]
for {set beam 0} {$beam < 8} {incr beam} {
  set y1 [expr {$core_top - $beam * $slice}]
  place_group output_$beam [list $lane_east [expr {$y1 - $slice}] $core_right $y1] \
    [list "^g_beam\\\[$beam\\\]\\.u_output\\."]
}

# reference capture registers at the reference pins, well inside 400 ps
set middle [expr {($core_bottom + $core_top) / 2.0}]
place_group reference [list $core_left [expr {$middle - 8.1}] [expr {$core_left + 6.48}] [expr {$middle + 8.1}]] \
  {{^u_tracker\.u_ref_capture\.sample_(valid|i|q)\M}}
