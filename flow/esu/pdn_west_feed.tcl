# The west region lies under VDD bumps only. Its VSS straps on M9 have no pad
# of their own, and its rails stop short of the first VSS strap that has one,
# which straddles the partitions' west edge. Each VSS rail of the region
# therefore gets an M8 wire on top of it, joined to that strap by a V8 cut.
# The wire meets the rail's own stacks at every VSS strap it crosses, and is
# narrow enough to keep clear of the VDD stacks on the rails beside it.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set net [$block findNet VSS]
set wire_width [expr {round(0.2 * $dbu)}]

# west edge of the partitions
set edge [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set edge [expr {min($edge, [[$inst getBBox] xMin])}]
  }
}

# the fed VSS strap that straddles it, and the rails that end short of it
set strap ""
set rails {}
foreach swire [$net getSWires] {
  foreach sbox [$swire getWires] {
    if {[$sbox isVia]} continue
    set layer [[$sbox getTechLayer] getName]
    if {$layer eq "M9" && [$sbox xMin] < $edge && [$sbox xMax] > $edge} {
      set strap $sbox
    } elseif {$layer eq "M2" && [$sbox getWireShapeType] eq "FOLLOWPIN"} {
      lappend rails $sbox
    }
  }
}
if {$strap eq ""} {
  error "pdn_west_feed: no VSS strap on M9 crosses the partitions' west edge"
}

# the narrowest V8 array of the grid that fits between the strap's edge and the partitions
set room [expr {$edge - [$strap xMin] - round(0.05 * $dbu)}]
set cut ""
foreach via [$block getVias] {
  set box [$via getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  if {[string match via8_9_* [$via getName]] && $width <= $room
      && ($cut eq "" || $width < [[$cut getBBox] xMax] - [[$cut getBBox] xMin])} {
    set cut $via
  }
}
if {$cut eq ""} {
  error "pdn_west_feed: no V8 array of the grid fits [expr {$room / double($dbu)}] um"
}
set via_box [$cut getBBox]
set via_x [expr {[$strap xMin] + ([$via_box xMax] - [$via_box xMin]) / 2 + round(0.025 * $dbu)}]
set wire_end [expr {$via_x + ([$via_box xMax] - [$via_box xMin]) / 2}]

# The partitions' own M8 straps of VSS also reach the strap, with V8 arrays of
# their own. A rail whose cut would come within a cut spacing of one keeps
# its wire short of them and goes without a cut.
set straps {}
foreach other {VDD VSS} {
  foreach swire [[$block findNet $other] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M8" && [$sbox getWidth] >= $dbu} {
        lappend straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
}
set margin [expr {round(0.3 * $dbu)}]
set via_half [expr {([$via_box yMax] - [$via_box yMin]) / 2}]

set feed [odb::dbSWire_create $net ROUTED]
set m8 [$tech findLayer M8]
set fed 0
set short 0
foreach rail $rails {
  if {[$rail xMax] >= [$strap xMin]} continue
  set y [expr {([$rail yMin] + [$rail yMax]) / 2}]
  set end $wire_end
  foreach box $straps {
    lassign $box x0 y0 x1 y1
    if {$x0 < $wire_end + $margin && $y0 < $y + $via_half + $margin && $y1 > $y - $via_half - $margin} {
      set end [expr {min($end, $x0 - round(0.1 * $dbu))}]
    }
  }
  odb::dbSBox_create $feed $m8 [$rail xMin] [expr {$y - $wire_width / 2}] $end [expr {$y + $wire_width / 2}] STRIPE
  if {$end == $wire_end} {
    odb::dbSBox_create $feed $cut $via_x $y STRIPE
    incr fed
  } else {
    incr short
  }
}
puts "pdn_west_feed: $fed VSS rails joined on M8 to the strap at [expr {([$strap xMin] + [$strap xMax]) / 2.0 / $dbu}] um, $short kept short of the partitions' straps"
