set results $::env(RESULTS_DIR)
set_thread_count $::env(NUM_CORES)

source flow/read_corners.tcl
read_db $results/5_3_eco.odb

# every gap of every row gets a filler
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $results/6_1_fill.odb
write_def $results/6_1_fill.def
