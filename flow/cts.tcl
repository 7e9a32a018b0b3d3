set results $::env(RESULTS_DIR)
set_thread_count $::env(NUM_CORES)

source flow/read_corners.tcl
read_db $results/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# the platform's clock wire estimate is nearly three times the resistance of
# M5, on which the tree is routed, and would make the tree deeper than it needs
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# memory clock pins are taken off before the tree is built, because the tree
# builder would give them a tree of their own, far ahead of the registers
set block [ord::get_db_block]
set memory_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set hung 0
  foreach pattern $::env(CTS_REGISTER_TREE_MACROS) {
    incr hung [string match $pattern [$master getName]]
  }
  if {!$hung} continue
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] eq "CLOCK" && [$pin getNet] ne "NULL"} {
      lappend memory_clocks $pin [$pin getNet]
      $pin disconnect
    }
  }
}

set tree_options {}
if {$::env(CTS_CLUSTER_DIAMETER) ne ""} {
  lappend tree_options -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
}
clock_tree_synthesis -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) {*}$tree_options {*}$::env(CTS_TOOL_ARGS)

# each memory then gets a buffer of its own beside a leaf buffer of the
# register tree, on the same parent net, so that it is clocked with the registers
estimate_parasitics -placement
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set memory_buffer [$db findMaster $::env(CTS_MEMORY_BUF)]
foreach {pin root} $memory_clocks {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set inst [$load getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal]} {
            set leaf [$driver getInst]
            dict set leaves $leaf [get_property [get_pins [$leaf getName]/A] arrival_max]
          }
        }
      }
    }
  }
  if {![dict size $leaves]} {
    error "cts: no register tree reaches [[$pin getInst] getName]"
  }

  # the nearest leaf among those of the last level
  set arrivals [lsort -real [dict values $leaves]]
  set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance inf
  dict for {leaf arrival} $leaves {
    if {abs($arrival - $median) > $::env(CTS_MAX_SKEW)} continue
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set parent [[$best findITerm A] getNet]

  set name "[[$pin getInst] getName]_clock"
  set buffer [odb::dbInst_create $block $memory_buffer ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {round($pin_x - $::env(CTS_MEMORY_BUF_OFFSET) * $dbu)}] $pin_y
  $buffer setPlacementStatus PLACED
  puts "cts: [[$pin getInst] getName] clocked beside [$best getName] from [$parent getName]"
}

# clock edits of a level of its own, before the new cells are legalized
foreach script $::env(POST_TREE_TCL) {
  source $script
}
global_connect
detailed_placement

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_skew -digits 3
report_clock_latency -digits 3

# design rules and setup
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

# hold at every corner; scan_en is held low in functional mode, which leaves the
# paths from it and the shift paths without hold repair, so the case is lifted
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set_case_analysis 0 [get_ports scan_en]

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
