# An M9 strap that straddles a partition's edge gets both the partition's M8
# straps, drawn out to it with their via arrays, and the stacks from the rails
# beside the partition. Their V8 cuts clash, so each stack that comes within
# a cut spacing of an M8 strap is removed. Those rails are still fed by the
# next strap of their net.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round(0.3 * $dbu)}]
set removed 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]

  # wide M8 straps of both nets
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

  # stacks whose single-row V8 comes near a strap
  set stacks {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] || [$sbox dy] > 0.1 * $dbu} continue
      set via [$sbox getBlockVia]
      if {$via eq "NULL" || ![string match via8_9_* [$via getName]]} continue
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        if {[$sbox xMax] + $margin > $x0 && [$sbox xMin] - $margin < $x1
            && [$sbox yMax] + $margin > $y0 && [$sbox yMin] - $margin < $y1} {
          dict set stacks [$sbox getViaXY] 1
          break
        }
      }
    }
  }

  # every via and patch of those stacks
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set center [$sbox getViaXY]
      } elseif {[$sbox getWireShapeType] eq "DRCFILL"} {
        set center [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
      } else {
        continue
      }
      if {[dict exists $stacks $center]} {
        odb::dbSBox_destroy $sbox
        incr removed
      }
    }
  }
  puts "pdn_trim: $net_name loses [dict size $stacks] rail stacks"
}
puts "pdn_trim: $removed vias and patches removed"
