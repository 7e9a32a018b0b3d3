set results $::env(RESULTS_DIR)
set_thread_count $::env(NUM_CORES)

source flow/read_corners.tcl
read_db $results/6_final.odb
set ::clock_tree_built 1
set ::MODE $::env(MODE)
read_sdc $::env(SDC_FILE)
write_sdc $results/views/$::env(DESIGN_NAME)_$::env(MODE).sdc
