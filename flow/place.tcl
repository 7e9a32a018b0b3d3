set results $::env(RESULTS_DIR)
set_thread_count $::env(NUM_CORES)

source flow/read_liberty.tcl
read_db $results/2_floorplan.odb
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# first placement, then scan chains by location
global_placement -density $::env(PLACE_DENSITY)
source flow/scan_stitch.tcl

# port buffers and the scan_en tree
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
# scan_en is held by case analysis in functional mode, which would leave its net
# unbuffered, so the case is lifted while the design rules are repaired
unset_case_analysis [get_ports scan_en]
global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY)
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

# legal placement, then setup repair on the placed wires
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v
