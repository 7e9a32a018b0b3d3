set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round($::env(SCAN_BAND) * $dbu)}]
set chains $::env(SCAN_CHAINS)
set core_chains [expr {$chains - 1}]
set lockup_master [$db findMaster $::env(SCAN_LOCKUP_CELL)]
set core_clock [[$block findBTerm core_clk] getNet]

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
    lappend ordered [list $inst $row [expr {$row % 2 ? -$x : $x}]]
  }
  set ordered [lsort -integer -index 2 $ordered]
  set ordered [lsort -integer -index 1 $ordered]
  return [lmap flop $ordered {lindex $flop 0}]
}

# A chain must not end on a synchronizer's first stage, so such a flop is
# moved ahead of the last plain flop.
proc plain_end {flops} {
  set last [expr {[llength $flops] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match *sync.stage1* [[lindex $flops $index] getName]]} {
      break
    }
  }
  if {$index < 0 || $index == $last} {
    return $flops
  }
  set plain [lindex $flops $index]
  return [linsert [lreplace $flops $index $index] end $plain]
}

# flops by clock domain
set flops [dict create core_clk {} scen_clk {}]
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
set core_flops [band_order [dict get $flops core_clk]]
set scen_flops [band_order [dict get $flops scen_clk]]

# partition chains, the north partition of each column first
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "esu_beam"} {
    regexp {g_beam\\?\[(\d+)\\?\]} [$inst getName] -> beam
    dict set partitions $beam $inst
  }
}
set partition_chains 0
foreach mterm [[$db findMaster esu_beam] getMTerms] {
  if {[string match {scan_in*} [$mterm getName]]} {
    incr partition_chains
  }
}
set segments {}
for {set column 0} {$column < 4} {incr column} {
  foreach beam [list $column [expr {$column + 4}]] {
    for {set chain 0} {$chain < $partition_chains} {incr chain} {
      lappend segments [list $beam $chain]
    }
  }
}
set segment_length [expr {$::env(PARTITION_SCAN_FLOPS) / double($partition_chains)}]

# The last chain takes the scen_clk flops, so that no chain mixes clocks. The
# others join the partitions' chains column by column and share the core_clk
# flops so as to come out about equally long.
set target [expr {([llength $core_flops] + [llength $segments] * $segment_length) / $core_chains}]
set share_segments {}
set share_flops {}
set segments_left [llength $segments]
set flops_left [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set count [expr {int(ceil(double($segments_left) / ($core_chains - $chain)))}]
  set top [expr {max(0, round($target - $count * $segment_length))}]
  if {$chain == $core_chains - 1} {
    set top $flops_left
  }
  set top [expr {min($top, $flops_left)}]
  lappend share_segments $count
  lappend share_flops $top
  incr segments_left -$count
  incr flops_left -$top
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
    set net "NULL"
    if {$source ne "NULL" && [llength [$source getITerms]] == 1 && ![llength [$source getBTerms]]} {
      set net $source
    } elseif {$source ne "NULL" && ![llength [$source getITerms]] && ![llength [$source getBTerms]]} {
      odb::dbNet_destroy $source
    }
  }
}

# Where a chain passes between the top's clock arrival and a partition's, a
# latch open while core_clk is low holds the bit for half a cycle, so that
# the skew between the two trees cannot break hold in shift.
set lockups 0
proc lockup {previous x y} {
  set inst [odb::dbInst_create $::block $::lockup_master "scan_lockup_$::lockups"]
  incr ::lockups
  [$inst findITerm D] connect $previous
  [$inst findITerm CLK] connect $::core_clock
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return [output_net [$inst findITerm Q] "[$inst getName]_q"]
}

set first 0
set next_segment 0
for {set chain 0} {$chain < $chains} {incr chain} {
  if {$chain < $core_chains} {
    set top [lrange $core_flops $first [expr {$first + [lindex $share_flops $chain] - 1}]]
    incr first [lindex $share_flops $chain]
    set middle [expr {[llength $top] / 2}]
    set elements [lmap inst [lrange $top 0 [expr {$middle - 1}]] {list flop $inst}]
    foreach segment [lrange $segments $next_segment [expr {$next_segment + [lindex $share_segments $chain] - 1}]] {
      lappend elements [list segment $segment]
    }
    incr next_segment [lindex $share_segments $chain]
    foreach inst [plain_end [lrange $top $middle end]] {
      lappend elements [list flop $inst]
    }
  } else {
    set elements [lmap inst [plain_end $scen_flops] {list flop $inst}]
  }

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
        set previous [lockup $previous $x $y]
      }
      [$item findITerm SI] connect $previous
      set previous [output_net [$item findITerm QN] "[$item getName]_scan"]
      lassign [$item getLocation] x y
      set length [expr {$length + 1}]
    } else {
      lassign $item beam index
      set current $beam
      if {$owner ni [list port $current]} {
        set previous [lockup $previous $x $y]
      }
      set partition [dict get $partitions $beam]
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
  puts [format "scan_stitch: chain %d has %d flops of the top, %d partition chains, about %.0f flops" \
    $chain [llength [lsearch -all -index 0 $elements flop]] [llength [lsearch -all -index 0 $elements segment]] $length]
}
global_connect
puts "scan_stitch: $lockups lockup latches"
