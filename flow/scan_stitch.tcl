set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round($::env(SCAN_BAND) * $dbu)}]
set chain_clocks $::env(SCAN_CHAIN_CLOCKS)
set chains [llength $chain_clocks]
if {$chains != $::env(SCAN_CHAINS)} {
  error "scan_stitch: SCAN_CHAIN_CLOCKS names $chains clocks for $::env(SCAN_CHAINS) chains"
}

# the clock port behind a clock pin, through clock gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set input "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set inst [$candidate getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
          set input [$inst findITerm A]
        }
      }
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# flops of a band from west to east, the next band back, from the south edge up
proc band_order {flops} {
  set ordered {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $::band}]
    lappend ordered [list $inst $x $y $row [expr {$row % 2 ? -$x : $x}]]
  }
  # lsort is stable, so the band order keeps the order within each band
  set ordered [lsort -integer -index 4 $ordered]
  set ordered [lsort -integer -index 3 $ordered]
  return [lmap flop $ordered {lrange $flop 0 2}]
}

# flops by clock domain
set flops [dict create]
foreach clock $chain_clocks {
  dict set flops $clock {}
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $flops $root]} {
    error "scan_stitch: [$inst getName] is clocked from '$root'"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $root [list $inst $x $y]
}

# A clock's chains take its flops either in columns from west to east or in
# band order, so that each chain covers a strip of the floorplan.
dict for {clock members} $flops {
  switch $::env(SCAN_SPLIT) {
    columns {dict set flops $clock [lsort -integer -index 1 $members]}
    bands {dict set flops $clock [band_order $members]}
    default {error "scan_stitch: SCAN_SPLIT is '$::env(SCAN_SPLIT)', not columns or bands"}
  }
}

# partition chains, column by column from west to east, the north partition first
set segments {}
set segment_length 0
if {[info exists ::env(SCAN_PARTITION_MASTER)]} {
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SCAN_PARTITION_MASTER)} {
      set box [$inst getBBox]
      lappend partitions [list $inst [$box xMin] [$box yMin]]
    }
  }
  set partitions [lsort -integer -decreasing -index 2 $partitions]
  set partitions [lsort -integer -index 1 $partitions]
  set partition_chains 0
  foreach mterm [[$db findMaster $::env(SCAN_PARTITION_MASTER)] getMTerms] {
    if {[string match {scan_in*} [$mterm getName]]} {
      incr partition_chains
    }
  }
  foreach partition $partitions {
    for {set chain 0} {$chain < $partition_chains} {incr chain} {
      lappend segments [list [lindex $partition 0] $chain]
    }
  }
  set segment_length [expr {$::env(PARTITION_SCAN_FLOPS) / double($partition_chains)}]
  if {$::env(SCAN_PARTITION_CLOCK) ni $chain_clocks} {
    error "scan_stitch: no chain on $::env(SCAN_PARTITION_CLOCK) takes the partitions' chains"
  }
}

# The chains of a clock share its flops and, on the partitions' clock, the
# partitions' chains, so as to come out about equally long.
set chain_flops [dict create]
set chain_segments [dict create]
foreach clock [lsort -unique $chain_clocks] {
  set members [lsearch -all -exact $chain_clocks $clock]
  set clock_flops [dict get $flops $clock]
  set clock_segments {}
  if {[llength $segments] && $clock eq $::env(SCAN_PARTITION_CLOCK)} {
    set clock_segments $segments
  }
  set target [expr {([llength $clock_flops] + [llength $clock_segments] * $segment_length) / double([llength $members])}]
  set segments_left [llength $clock_segments]
  set flops_left [llength $clock_flops]
  set first_flop 0
  set first_segment 0
  foreach chain $members {
    set remaining [expr {[llength $members] - [lsearch -exact $members $chain]}]
    set count [expr {int(ceil(double($segments_left) / $remaining))}]
    set share [expr {max(0, round($target - $count * $segment_length))}]
    if {$remaining == 1} {
      set share $flops_left
    }
    set share [expr {min($share, $flops_left)}]
    dict set chain_flops $chain [lrange $clock_flops $first_flop [expr {$first_flop + $share - 1}]]
    dict set chain_segments $chain [lrange $clock_segments $first_segment [expr {$first_segment + $count - 1}]]
    incr first_flop $share
    incr first_segment $count
    incr segments_left -$count
    incr flops_left -$share
  }
}

# A chain must not end on a synchronizer's first stage, so such a flop is
# moved ahead of the last plain flop after the last partition chain.
proc plain_end {elements} {
  set last [expr {[llength $elements] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    lassign [lindex $elements $index] kind item
    if {$kind ne "flop" || ![string match *sync.stage1* [$item getName]]} {
      break
    }
  }
  if {$index < 0 || $index == $last || $kind ne "flop"} {
    return $elements
  }
  return [linsert [lreplace $elements $index $index] end [lindex $elements $index]]
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
  }
  return $net
}

# the RTL ties scan_out low: remove the buffers and tie cell that drive only the port
proc free_port {port} {
  set net [$port getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        error "scan_stitch: [$net getName] has loads besides [$port getName]"
      }
    }
    if {$driver eq "" || ![regexp {^(TIE|BUF|HB|INV)} [[$driver getMaster] getName]]} {
      error "scan_stitch: [$port getName] is not tied off"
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
}

# Where a chain passes between the top's clock arrival and a partition's, a
# latch open while the clock is low holds the bit for half a cycle, so that
# the skew between the two trees cannot break hold in shift.
set lockups 0
proc lockup {previous clock x y} {
  set master [$::db findMaster $::env(SCAN_LOCKUP_CELL)]
  set inst [odb::dbInst_create $::block $master "scan_lockup_$::lockups"]
  incr ::lockups
  [$inst findITerm D] connect $previous
  [$inst findITerm CLK] connect $clock
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return [output_net [$inst findITerm Q] "[$inst getName]_q"]
}

# scan_in feeds the first element, the top's flops in two halves around the partitions' chains
for {set chain 0} {$chain < $chains} {incr chain} {
  set ordered [lmap flop [band_order [dict get $chain_flops $chain]] {lindex $flop 0}]
  set middle [expr {[llength $ordered] / 2}]
  set elements [lmap inst [lrange $ordered 0 [expr {$middle - 1}]] {list flop $inst}]
  foreach segment [dict get $chain_segments $chain] {
    lappend elements [list segment $segment]
  }
  foreach inst [lrange $ordered $middle end] {
    lappend elements [list flop $inst]
  }
  set elements [plain_end $elements]

  set clock [[$block findBTerm [lindex $chain_clocks $chain]] getNet]
  set port [$block findBTerm "scan_in\[$chain\]"]
  set previous [$port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $previous
  }
  set owner port
  set box [$port getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set length 0
  foreach element $elements {
    lassign $element kind item
    if {$kind eq "flop"} {
      set current top
      if {$owner ni [list port $current]} {
        set previous [lockup $previous $clock $x $y]
      }
      [$item findITerm SI] connect $previous
      set previous [output_net [$item findITerm QN] "[$item getName]_scan"]
      lassign [$item getLocation] x y
      set length [expr {$length + 1}]
    } else {
      lassign $item partition index
      set current $partition
      if {$owner ni [list port $current]} {
        set previous [lockup $previous $clock $x $y]
      }
      set input [$partition findITerm "scan_in\[$index\]"]
      $input disconnect
      $input connect $previous
      set output [$partition findITerm "scan_out\[$index\]"]
      set previous [output_net $output "[$partition getName]_scan_out_$index"]
      set box [$output getBBox]
      set x [$box xMin]
      set y [$box yMin]
      set length [expr {$length + $segment_length}]
    }
    set owner $current
  }

  set port [$block findBTerm "scan_out\[$chain\]"]
  free_port $port
  $port connect $previous
  puts [format "scan_stitch: chain %d on %s has %d flops of its own, %d partition chains, about %.0f flops" \
    $chain [lindex $chain_clocks $chain] [llength [lsearch -all -index 0 $elements flop]] \
    [llength [lsearch -all -index 0 $elements segment]] $length]
}

# the latches need their supply pins
if {$lockups} {
  global_connect
  puts "scan_stitch: $lockups lockup latches"
}
