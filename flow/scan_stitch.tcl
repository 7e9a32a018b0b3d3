# chains split the flops into equal groups from west to east, and run from the
# south edge to the north edge through bands, alternating west and east
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round($::env(SCAN_BAND) * $dbu)}]
set chains $::env(SCAN_CHAINS)

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]

for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set ordered {}
  foreach flop [lrange $flops $first $last] {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend ordered [list $inst $row $key]
  }
  # lsort is stable, so the band order keeps the order within each band
  set ordered [lsort -integer -index 2 $ordered]
  set ordered [lsort -integer -index 1 $ordered]

  # scan_in feeds the first flop, each QN the next SI
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $ordered {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
  }

  # the RTL ties scan_out low: remove the tie cell and its buffers, then join the port to the last QN
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  while {$net ne "NULL"} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        error "scan_stitch: [$net getName] has loads besides scan_out\[$chain\]"
      }
    }
    if {$driver eq "" || ![regexp {^(TIE|BUF|HB|INV)} [[$driver getMaster] getName]]} {
      error "scan_stitch: scan_out\[$chain\] is not tied off"
    }
    set source "NULL"
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set source [$input getNet]
        $input disconnect
      }
    }
    odb::dbInst_destroy $driver
    if {[llength [$net getBTerms]]} {
      $port disconnect
    }
    odb::dbNet_destroy $net

    # follow the source only while nothing else reads it
    set net "NULL"
    if {$source ne "NULL" && [llength [$source getITerms]] == 1 && ![llength [$source getBTerms]]} {
      set net $source
    } elseif {$source ne "NULL" && ![llength [$source getITerms]] && ![llength [$source getBTerms]]} {
      odb::dbNet_destroy $source
    }
  }
  $port connect $previous
  puts "scan_stitch: chain $chain has [llength $ordered] flops"
}
