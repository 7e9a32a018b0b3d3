source flow/place.tcl

# Spare groups for metal-only ECOs are added to the placed and stitched
# design, so that they stay off the scan chains, and then legalized.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {double($::env(SPARE_PITCH)) * $dbu}]
set reach [expr {double($::env(SPARE_REACH) - $::env(SPARE_REACH_MARGIN)) * $dbu}]

# free row spans
set obstacles {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set spans {}
set shortest [expr {4.0 * $dbu}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_y [$box yMin]
  set row_top [$box yMax]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach obstacle $obstacles {
    lassign $obstacle left bottom right top
    if {$bottom >= $row_top || $top <= $row_y} continue
    set cut {}
    foreach piece $pieces {
      lassign $piece low high
      if {$right <= $low || $left >= $high} {
        lappend cut $piece
        continue
      }
      if {$left > $low} {lappend cut [list $low $left]}
      if {$right < $high} {lappend cut [list $right $high]}
    }
    set pieces $cut
  }
  foreach piece $pieces {
    lassign $piece low high
    if {$high - $low >= $shortest} {
      lappend spans [list $low $high $row_y $row_top $row]
    }
  }
}
if {![llength $spans]} {
  error "spares: no free row span"
}

# the nearest point of a free span: x, y, span
proc nearest_free {x y} {
  set best ""
  set best_distance inf
  foreach span $::spans {
    lassign $span low high bottom top
    set free_x [expr {min(max($x, $low + $::shortest / 2), $high - $::shortest / 2)}]
    set free_y [expr {($bottom + $top) / 2}]
    set distance [expr {hypot($free_x - $x, $free_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $free_x $free_y $span]
    }
  }
  return $best
}

proc distance_to_groups {x y} {
  set best inf
  foreach point $::points {
    lassign $point point_x point_y
    set best [expr {min($best, hypot($point_x - $x, $point_y - $y))}]
  }
  return $best
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# working cells, binned by the reach
set cells {}
set bins [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  lassign [centre $inst] x y
  lappend cells [list $x $y]
  dict lappend bins "[expr {int($x / $reach)}] [expr {int($y / $reach)}]" [list $x $y]
}

proc cell_within_reach {x y} {
  set column [expr {int($x / $::reach)}]
  set line [expr {int($y / $::reach)}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key "[expr {$column + $dx}] [expr {$line + $dy}]"
      if {![dict exists $::bins $key]} continue
      foreach cell [dict get $::bins $key] {
        lassign $cell cell_x cell_y
        if {hypot($cell_x - $x, $cell_y - $y) <= $::reach} {
          return 1
        }
      }
    }
  }
  return 0
}

# Grid over the rows, denser in the box that SPARE_DENSE_BOX gives. Each
# point moves to the nearest free span, and is dropped where it lands
# within half a step of a point already kept or out of reach of every
# working cell.
set rows_box [list inf inf -inf -inf]
foreach span $spans {
  lassign $span low high bottom top
  lassign $rows_box left lower right upper
  set rows_box [list [expr {min($left, $low)}] [expr {min($lower, $bottom)}] [expr {max($right, $high)}] [expr {max($upper, $top)}]]
}
set areas [list [list {*}$rows_box $pitch 1]]
set dense {}
if {[info exists ::env(SPARE_DENSE_BOX)] && $::env(SPARE_DENSE_BOX) ne ""} {
  lassign [lmap value $::env(SPARE_DENSE_BOX) {expr {$value * $dbu}}] left bottom right top
  lassign $rows_box rows_left rows_bottom rows_right rows_top
  set dense [list [expr {max($left, $rows_left)}] [expr {max($bottom, $rows_bottom)}] \
    [expr {min($right, $rows_right)}] [expr {min($top, $rows_top)}]]
  set areas [linsert $areas 0 [list {*}$dense [expr {double($::env(SPARE_DENSE_PITCH)) * $dbu}] 0]]
}
set points {}
set grid_points 0
foreach area $areas {
  lassign $area left bottom right top spacing outside_dense
  set columns [expr {max(1, int(ceil(($right - $left) / $spacing)))}]
  set lines [expr {max(1, int(ceil(($top - $bottom) / $spacing)))}]
  set step_x [expr {double($right - $left) / $columns}]
  set step_y [expr {double($top - $bottom) / $lines}]
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$left + ($column + 0.5) * $step_x}]
      set y [expr {$bottom + ($line + 0.5) * $step_y}]
      if {$outside_dense && [llength $dense]} {
        lassign $dense dense_left dense_bottom dense_right dense_top
        if {$x >= $dense_left && $x < $dense_right && $y >= $dense_bottom && $y < $dense_top} continue
      }
      incr grid_points
      lassign [nearest_free $x $y] free_x free_y
      if {[distance_to_groups $free_x $free_y] < min($step_x, $step_y) / 2 || ![cell_within_reach $free_x $free_y]} continue
      lappend points [list $free_x $free_y]
    }
  }
}

# Where the grid leaves a working cell farther from every group than the
# reach less SPARE_REACH_MARGIN (left for legalization), the farthest such
# cell gets a group beside it, until none is left.
set samples [lmap cell $cells {
  lassign $cell x y
  list $x $y [distance_to_groups $x $y]
}]
set added 0
while {1} {
  set farthest ""
  set farthest_distance $reach
  foreach sample $samples {
    lassign $sample x y distance
    if {$distance > $farthest_distance} {
      set farthest_distance $distance
      set farthest $sample
    }
  }
  if {$farthest eq ""} break
  lassign $farthest x y
  lassign [nearest_free $x $y] free_x free_y
  lappend points [list $free_x $free_y]
  incr added
  set samples [lmap sample $samples {
    lassign $sample x y distance
    list $x $y [expr {min($distance, hypot($free_x - $x, $free_y - $y))}]
  }]
}
puts [format "spares: %d grid points at %.2f um%s, %d kept on free rows near working cells, %d added for reach" \
  $grid_points $::env(SPARE_PITCH) \
  [expr {[llength $dense] ? [format " (%.2f um in the dense box)" $::env(SPARE_DENSE_PITCH)] : ""}] \
  [expr {[llength $points] - $added}] $added]

# groups numbered from the south edge up, west to east along each row
set points [lsort -real -index 0 $points]
set points [lsort -real -index 1 $points]

proc spare_name {group master} {
  regexp {^(.*?)x[p0-9]} [$master getName] match kind
  set name "spare_${group}_[string tolower $kind]"
  set suffix 1
  while {[$::block findInst $name] ne "NULL"} {
    incr suffix
    set name "spare_${group}_[string tolower $kind]_$suffix"
  }
  return $name
}

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {pin} {
  set net [$pin getNet]
  set seen {}
  while {$net ne "NULL" && [$net getName] ni $seen} {
    lappend seen [$net getName]
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      foreach name {CLK A} {
        set input [$inst findITerm $name]
        if {$input ne "NULL"} {
          set next [$input getNet]
          break
        }
      }
    }
    set net $next
  }
  return ""
}

# A group on a row span whose middle lies in one of the regions named in
# SPARE_REGIONS goes inside that region and joins its members, so that the
# rest of the span (the east strip's clock lane beside the output registers)
# stays free for the tree's buffers.
proc region_beside {y span} {
  if {![info exists ::env(SPARE_REGIONS)]} {
    return ""
  }
  lassign $span low high
  set middle [expr {($low + $high) / 2}]
  foreach group [$::block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    set named 0
    foreach pattern $::env(SPARE_REGIONS) {
      if {[string match $pattern [$group getName]]} {
        set named 1
      }
    }
    if {!$named} continue
    foreach box [$region getBoundaries] {
      if {[$box yMin] <= $y && $y < [$box yMax] && [$box xMin] <= $middle && $middle < [$box xMax]} {
        return $group
      }
    }
  }
  return ""
}

# The group's cells are laid out in two rows around its point and then
# legalized with the rest. Every input goes to the group's low tie; the high
# tie is there for an ECO that needs a constant one. Everything but the flop
# is kept from repair; the flop stays free, because the tree builder stops
# on a dont_touch sink.
set spares {}
set spare_flops {}
proc add_group {group x y} {
  set masters $::env(SPARE_CELLS)
  if {$group % $::env(SPARE_GATE_EVERY) == 0} {
    lappend masters $::env(SPARE_GATE_CELL)
  }
  set masters [linsert $masters 0 $::env(SPARE_TIE_LOW) $::env(SPARE_TIE_HIGH)]
  set masters [lmap name $masters {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
      error "spares: no cell $name"
    }
    set master
  }]

  lassign [nearest_free $x $y] free_x free_y span
  set region_group [region_beside $free_y $span]
  if {$region_group ne ""} {
    set box [lindex [[$region_group getRegion] getBoundaries] 0]
    set free_x [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  set row [lindex $span 4]
  set row_height [expr {[lindex $span 3] - [lindex $span 2]}]
  set width 0
  foreach master $masters {
    incr width [$master getWidth]
  }
  set start [expr {round($free_x - $width / 4.0)}]
  set cursor $start
  set level 0
  set low_net [odb::dbNet_create $::block "spare_${group}_lo"]
  set high_net [odb::dbNet_create $::block "spare_${group}_hi"]
  set kept {}
  foreach master $masters {
    set inst [odb::dbInst_create $::block $master [spare_name $group $master]]
    lappend ::spares $inst
    if {!$level && $cursor + [$master getWidth] > $start + ($width + [$master getWidth]) / 2} {
      set level 1
      set cursor $start
    }
    $inst setOrient [expr {$level ? ([$row getOrient] eq "R0" ? "MX" : "R0") : [$row getOrient]}]
    $inst setLocation [expr {round($cursor)}] [expr {round([lindex $span 2] + $level * $row_height)}]
    $inst setPlacementStatus PLACED
    set cursor [expr {$cursor + [$master getWidth]}]
    set flop [expr {[$master getName] ne $::env(SPARE_GATE_CELL) && [$inst findITerm CLK] ne "NULL"}]
    foreach pin [$inst getITerms] {
      set mterm [$pin getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || ($flop && [$mterm getName] eq "CLK")} continue
      if {[$mterm getIoType] eq "OUTPUT"} {
        switch -- [$master getName] \
          $::env(SPARE_TIE_LOW) {$pin connect $low_net} \
          $::env(SPARE_TIE_HIGH) {$pin connect $high_net}
        continue
      }
      $pin connect $low_net
    }
    if {$region_group ne ""} {
      $region_group addInst $inst
    }
    if {$flop} {
      lappend ::spare_flops $inst
    } else {
      lappend kept $inst
    }
  }
  set_dont_touch [get_cells [lmap inst $kept {$inst getName}]]
  set_dont_touch [get_nets [list [$low_net getName] [$high_net getName]]]
}

set group 0
foreach point $points {
  add_group $group {*}$point
  incr group
}
global_connect
detailed_placement

# centres of the legalized groups
proc group_centres {} {
  set sums [dict create]
  foreach inst $::spares {
    regexp {^spare_(\d+)_} [$inst getName] match index
    dict lappend sums $index [centre $inst]
  }
  set centres {}
  dict for {index members} $sums {
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      set sum_x [expr {$sum_x + [lindex $member 0]}]
      set sum_y [expr {$sum_y + [lindex $member 1]}]
    }
    lappend centres [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  }
  return $centres
}

# Legalization can push a group well away from its point where the rows
# are full. A cell left beyond the reach then gets a group of its own, the
# farthest first, and the new groups are legalized in turn.
set full_reach [expr {double($::env(SPARE_REACH)) * $dbu}]
set late 0
for {set round 0} {$round < 3} {incr round} {
  set points [group_centres]
  set samples [lmap cell $cells {
    lassign $cell x y
    list $x $y [distance_to_groups $x $y]
  }]
  set missing 0
  while {1} {
    set farthest ""
    set farthest_distance $full_reach
    foreach sample $samples {
      lassign $sample x y distance
      if {$distance > $farthest_distance} {
        set farthest_distance $distance
        set farthest $sample
      }
    }
    if {$farthest eq ""} break
    lassign $farthest x y
    lassign [nearest_free $x $y] free_x free_y
    add_group $group $free_x $free_y
    lappend points [list $free_x $free_y]
    incr group
    incr missing
    set samples [lmap sample $samples {
      lassign $sample x y distance
      list $x $y [expr {min($distance, hypot($free_x - $x, $free_y - $y))}]
    }]
  }
  if {!$missing} break
  incr late $missing
  global_connect
  detailed_placement
}
if {$late} {
  puts "spares: $late groups added after legalization for cells beyond the reach"
}

# Spares stay where they are from here on, so that later legalization
# cannot carry a group out of reach.
foreach inst $spares {
  $inst setPlacementStatus FIRM
}
check_placement -verbose

# Each spare flop takes the clock of the nearest working flop straight from
# the port's net, so that the tree builder hangs it on the nearest leaf.
set working {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lappend working [list {*}[centre $inst] $inst]
  }
}
set clocked [dict create]
foreach flop $spare_flops {
  lassign [centre $flop] x y
  set nearest ""
  set nearest_distance inf
  foreach candidate $working {
    lassign $candidate working_x working_y inst
    set distance [expr {hypot($working_x - $x, $working_y - $y)}]
    if {$distance < $nearest_distance} {
      set nearest_distance $distance
      set nearest $inst
    }
  }
  set clock [clock_port [$nearest findITerm CLK]]
  if {$clock ni $::env(SPARE_CLOCKS)} {
    error "spares: [$flop getName] would take '$clock' from [$nearest getName], not one of $::env(SPARE_CLOCKS)"
  }
  [$flop findITerm CLK] connect [[$block findBTerm $clock] getNet]
  dict incr clocked $clock
}

# counts, and the reach of the legalized groups
set counts [dict create]
set others 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match spare_* [$inst getName]]} {
    dict incr counts [$master getName]
  } elseif {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    incr others
  }
}
set spares_counted 0
dict for {name count} $counts {
  if {$name ni [list $::env(SPARE_TIE_LOW) $::env(SPARE_TIE_HIGH)]} {
    incr spares_counted $count
  }
  puts [format "spares: %5d %s" $count $name]
}
set farthest 0.0
set points [group_centres]
foreach cell $cells {
  lassign $cell x y
  set farthest [expr {max($farthest, [distance_to_groups $x $y])}]
}
puts [format "spares: %d groups, %d spare cells besides ties, %.2f%% of %d other cells; flops on %s; every working cell within %.2f um of a group" \
  $group $spares_counted [expr {100.0 * $spares_counted / $others}] $others \
  [join [lmap {clock count} $clocked {format "%s %d" $clock $count}] {, }] [expr {$farthest / $dbu}]]

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v
