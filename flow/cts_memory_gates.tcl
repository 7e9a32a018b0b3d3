set results $::env(RESULTS_DIR)
set_thread_count $::env(NUM_CORES)

source flow/read_corners.tcl
read_db $results/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# Placement pulls an input's port buffer toward its loads, which leaves a
# long wire on the port. The top sees that wire as pin capacitance and must
# drive it, so each input's only buffer is put back beside its pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL" || [$port getNet] eq "NULL"} continue
  set loads [[$port getNet] getITerms]
  if {[llength $loads] != 1} continue
  set buffer [[lindex $loads 0] getInst]
  if {![regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} continue
  lassign [$port getFirstPinLocation] found pin_x pin_y
  set x [expr {max([$core xMin], min($pin_x, [$core xMax] - [[$buffer getMaster] getWidth]))}]
  set y [expr {max([$core yMin], min($pin_y, [$core yMax] - [[$buffer getMaster] getHeight]))}]
  $buffer setLocation $x $y
}
detailed_placement

# Each memory's clock gate is taken off the clock before the tree is built.
# Left on, the tree builder would clock the gate at the root, ahead of every
# register, and the memory behind it far too early.
set db [ord::get_db]
set memory_gates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set hung 0
  foreach pattern $::env(CTS_REGISTER_TREE_MACROS) {
    incr hung [string match $pattern [$master getName]]
  }
  if {!$hung} continue
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] ne "CLOCK" || [$pin getNet] eq "NULL"} continue
    set gate ""
    foreach driver [[$pin getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        set gate [$driver getInst]
      }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
      error "cts: [$inst getName] is not clocked by a clock gate of its own"
    }
    set gate_clock [$gate findITerm CLK]
    set root [$gate_clock getNet]
    $gate_clock disconnect
    lappend memory_gates $pin $gate $root
  }
}
if {![llength $memory_gates]} {
  error "cts: no memory clock gate found"
}

set tree_options {}
if {$::env(CTS_CLUSTER_DIAMETER) ne ""} {
  lappend tree_options -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
}
clock_tree_synthesis -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) {*}$tree_options {*}$::env(CTS_TOOL_ARGS)

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# register arrival at the slow corner, which the memories are to meet
set arrivals {}
foreach clock [all_registers -edge_triggered -clock_pins] {
  set master [[[sta::sta_to_db_pin $clock] getInst] getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} continue
  lappend arrivals [get_property $clock arrival_max_rise]
}
set arrivals [lsort -real $arrivals]
set target [lindex $arrivals [expr {[llength $arrivals] / 2}]]
puts [format "cts: registers' clock arrival %.1f to %.1f ps, median %.1f ps" \
  [lindex $arrivals 0] [lindex $arrivals end] $target]

# tree nets under the root, with the arrival at their loads
proc tree_nets {root} {
  set found {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set inst [$load getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      dict set found $net [get_property [get_pins [$inst getName]/A] arrival_max_rise]
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
  return $found
}

proc memory_arrival {pin} {
  estimate_parasitics -placement
  return [get_property [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] arrival_max_rise]
}

# Gate and buffer are placed beside the memory's clock pin, and the gate is
# hung on the tree net that brings the memory's clock nearest the registers'.
# The first try on the root measures the delay through gate, buffer and
# wires; the nets whose arrival suits that delay are then tried in turn.
set memory_buffer [$db findMaster $::env(CTS_MEMORY_BUF)]
foreach {pin gate root} $memory_gates {
  lassign [$pin getAvgXY] found pin_x pin_y
  set name "[[$pin getInst] getName]_clock"
  set buffer [odb::dbInst_create $block $memory_buffer ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  set gated [$pin getNet]
  $pin disconnect
  $pin connect $net
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $net
  set buffer_x [expr {round($pin_x - $::env(CTS_MEMORY_BUF_OFFSET) * $dbu)}]
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  $gate setLocation [expr {$buffer_x - round($::env(CTS_MEMORY_GATE_OFFSET) * $dbu)}] $pin_y
  $gate setPlacementStatus PLACED

  set candidates [tree_nets $root]
  set clock [$gate findITerm CLK]
  $clock connect $root
  set delay [expr {[memory_arrival $pin] - [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]}]
  $clock disconnect

  set ranked {}
  dict for {candidate arrival} $candidates {
    lappend ranked [list [expr {abs($arrival + $delay - $target)}] $candidate]
  }
  set best ""
  set best_error inf
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 $::env(CTS_MEMORY_GATE_TRIES)-1] {
    set candidate [lindex $entry 1]
    $clock connect $candidate
    set error [expr {[memory_arrival $pin] - $target}]
    $clock disconnect
    puts [format "cts: %s on %s arrives %+.1f ps from the registers" [$gate getName] [$candidate getName] $error]
    if {abs($error) < abs($best_error)} {
      set best $candidate
      set best_error $error
    }
  }
  $clock connect $best
  puts [format "cts: %s gated by %s from %s, %+.1f ps from the registers' median" \
    [[$pin getInst] getName] [$gate getName] [$best getName] $best_error]
}
global_connect
detailed_placement

estimate_parasitics -placement
report_clock_skew -digits 3
report_clock_latency -digits 3
foreach {pin gate root} $memory_gates {
  report_checks -to [get_pins [$gate getName]/ENA] -digits 3
}

# design rules and setup
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

# hold at every corner; scan_en is held low in functional mode, which leaves the
# paths from it and the shift paths without hold repair, so the case is lifted
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# The scan enable's own nets are constant in functional mode, so their slew
# and load are repaired here, with the case lifted and with room for the wires
# that routing adds.
repair_design -slew_margin 30 -cap_margin 30
set_case_analysis 0 [get_ports scan_en]

# The tree builder moves clock gates to their registers, which can stretch a
# scan enable net far beyond what placement's estimate shows. A driver of a
# net longer than SCAN_ENABLE_WIRE um is made at least x4, and the tree is
# kept from later repair, which sees its nets as constant and would shrink it.
proc net_length {net} {
  set xs {}
  set ys {}
  foreach term [$net getITerms] {
    lassign [$term getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {[$load isOutputSignal] || ![regexp {^(BUF|INV)x(p?)([0-9]+)[a-z]*_(.*)$} [[$inst getMaster] getName] -> kind fraction size flavor]} continue
    set output [[$inst findITerm Y] getNet]
    if {($fraction ne "" || $size < 4) && [net_length $output] > $::env(SCAN_ENABLE_WIRE)} {
      $inst swapMaster [$db findMaster ${kind}x4_$flavor]
      puts [format "cts: %s now %sx4, driving %.1f um of scan enable" [$inst getName] $kind [net_length $output]]
    }
    $inst setDoNotTouch 1
    lappend nets $output
  }
}

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -corner $corner -format end -digits 3
  report_checks -path_delay min -corner $corner -format end -digits 3
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $results/4_cts.odb
write_def $results/4_cts.def
write_verilog $results/4_cts.v
