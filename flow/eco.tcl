set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports
set_thread_count $::env(NUM_CORES)

source flow/read_corners.tcl
read_db $results/5_2_route.odb
source $::env(LAYOUT_TOOL_SETUP)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_LAYER_ADJUSTMENT)

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)

# one extraction, read for each corner
proc extract_corners {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Hold is judged and repaired with scan_en free, as at the clock tree and
# global route, so that the shift paths count too.
proc hold_slack {args} {
  unset_case_analysis [get_ports scan_en]
  set slack [worst_slack -min {*}$args]
  set_case_analysis 0 [get_ports scan_en]
  return $slack
}

# the stages' usual reports, the ends under each margin by name, and the figures
proc report_figures {} {
  global setup_margin hold_margin
  report_design_area
  foreach corner $::env(CORNERS) {
    report_checks -path_delay max -corner $corner -format end -digits 3
    report_checks -path_delay min -corner $corner -format end -digits 3
  }
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  foreach corner $::env(CORNERS) {
    report_checks -path_delay max -corner $corner -slack_max $setup_margin -group_path_count 20 -format end -digits 3
  }
  unset_case_analysis [get_ports scan_en]
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3
  foreach corner $::env(CORNERS) {
    report_checks -path_delay min -corner $corner -slack_max $hold_margin -group_path_count 20 -format end -digits 3
  }
  set_case_analysis 0 [get_ports scan_en]

  set figures {}
  foreach corner $::env(CORNERS) {
    dict set figures "setup $corner" [format %.3f [worst_slack -max -corner $corner]]
    dict set figures "hold $corner" [format %.3f [hold_slack -corner $corner]]
  }
  dict set figures "slew limit" [sta::max_slew_violation_count]
  dict set figures "capacitance limit" [sta::max_capacitance_violation_count]
  dict set figures "fanout limit" [sta::max_fanout_violation_count]
  return $figures
}

proc misses {figures} {
  global setup_margin hold_margin
  set misses {}
  dict for {figure value} $figures {
    switch -glob $figure {
      setup* {set missed [expr {$value < $setup_margin}]}
      hold* {set missed [expr {$value < $hold_margin}]}
      default {set missed [expr {$value > 0}]}
    }
    if {$missed} {
      lappend misses $figure
    }
  }
  return $misses
}

proc net_pins {net} {
  set pins {}
  foreach pin [$net getITerms] {
    lappend pins [[$pin getInst] getName]/[[$pin getMTerm] getName]
  }
  foreach port [$net getBTerms] {
    lappend pins [$port getName]
  }
  return [lsort $pins]
}

# timing of the routed design
extract_corners $results/5_2_route.spef
set before [report_figures]
set misses [misses $before]
dict for {figure value} $before {
  puts [format "eco: %-18s %10s" $figure $value]
}

if {![llength $misses]} {
  puts "eco: nothing below the margins (setup $setup_margin ps, hold $hold_margin ps) and no limit broken, so the routed design is written unchanged"
} else {
  puts "eco: repairing [join $misses {, }] (margins: setup $setup_margin ps, hold $hold_margin ps)"

  # cells, places and connections as routed
  set block [ord::get_db_block]
  set routed_cells {}
  foreach inst [$block getInsts] {
    dict set routed_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set routed_nets {}
  foreach net [$block getNets] {
    dict set routed_nets [$net getName] [net_pins $net]
  }

  # repairs, each only where its figure misses
  global_route -start_incremental
  if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]} {
    repair_design
  }
  if {[worst_slack -max] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
  }
  if {[hold_slack] < $hold_margin} {
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin $hold_margin
    set_case_analysis 0 [get_ports scan_en]
  }

  # new, resized or moved cells; the rest stay where they are
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $routed_cells $name] ||
        [dict get $routed_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      dict set changed $name $inst
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  check_placement -verbose

  # wires off every net whose pins changed or moved
  set touched_nets 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set touched [expr {![dict exists $routed_nets [$net getName]] ||
                       [dict get $routed_nets [$net getName]] ne [net_pins $net]}]
    foreach pin [$net getITerms] {
      if {[dict exists $changed [[$pin getInst] getName]]} {
        set touched 1
      }
    }
    if {!$touched} continue
    incr touched_nets
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set added 0
  foreach name [dict keys $changed] {
    incr added [expr {![dict exists $routed_cells $name]}]
  }
  set removed 0
  foreach name [dict keys $routed_cells] {
    incr removed [expr {[$block findInst $name] eq "NULL"}]
  }
  puts "eco: $added cells added, [expr {[dict size $changed] - $added}] resized or moved, $removed removed, $touched_nets nets to route again"

  global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
  set route_options [list -output_drc $reports/5_3_eco_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]

  # The router can stop on a pin that it finds no access to (DRT-1231), on
  # nets that were not touched. Every signal wire is then taken off and the
  # design routed again from its guides.
  if {[catch {detailed_route {*}$route_options} message]} {
    if {$message ne "DRT-1231"} {
      error $message
    }
    puts "eco: no pin access after the ECO, so every signal net is routed again from its guides"
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route {*}$route_options
  }
  check_placement -verbose

  # the same figures on the new wires
  extract_corners $results/5_3_eco.spef
  set after [report_figures]
  puts [format "eco: %-18s %10s %10s" figure before after]
  dict for {figure value} $before {
    puts [format "eco: %-18s %10s %10s" $figure $value [dict get $after $figure]]
  }
  set misses [misses $after]
  if {[llength $misses]} {
    puts "eco: still missing after the ECO: [join $misses {, }]"
  } else {
    puts "eco: every figure meets its margin"
  }
}

write_db $results/5_3_eco.odb
write_def $results/5_3_eco.def
write_verilog $results/5_3_eco.v
