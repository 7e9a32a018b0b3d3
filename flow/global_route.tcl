set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports
set_thread_count $::env(NUM_CORES)

source flow/read_corners.tcl
read_db $results/4_cts.odb
source $::env(LAYOUT_TOOL_SETUP)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# routing layers and capacity
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_LAYER_ADJUSTMENT)
global_route -congestion_report_file $reports/congestion.rpt -verbose

# repair on the global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

# hold at every corner, with scan_en free as at the clock tree
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set_case_analysis 0 [get_ports scan_en]

# legalize what repair added and route it
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_incremental.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_design_area
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -corner $corner -format end -digits 3
  report_checks -path_delay min -corner $corner -format end -digits 3
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew -digits 3

# detailed routing only for a design that nearly meets timing; the router reports overflow itself
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
if {$setup_slack < -$::env(ROUTE_SLACK_TOLERANCE) || $hold_slack < -$::env(ROUTE_SLACK_TOLERANCE)} {
  error "global_route: setup slack $setup_slack and hold slack $hold_slack miss by more than $::env(ROUTE_SLACK_TOLERANCE)"
}

write_db $results/5_1_grt.odb
write_def $results/5_1_grt.def
write_verilog $results/5_1_grt.v
