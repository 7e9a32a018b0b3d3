set results $::env(RESULTS_DIR)
set views $results/views
set stem $views/$::env(DESIGN_NAME)_$::env(VIEW_NAME)
set_thread_count $::env(NUM_CORES)

# one corner in this session, so that every arc of the model is that corner's
source flow/read_corners.tcl
read_db $results/6_final.odb
set ::clock_tree_built 1
set ::timing_model 1
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stem.spef
read_spef $stem.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_clock_latency -digits 3

write_timing_model -library_name [file tail $stem] -cell_name $::env(DESIGN_NAME) $stem.lib
