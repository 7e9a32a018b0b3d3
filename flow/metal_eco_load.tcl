set results $::env(RESULTS_DIR)
set_thread_count $::env(NUM_CORES)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $results/6_1_spliced.def
check_placement -verbose

write_db $results/6_1_fill.odb
write_def $results/6_1_fill.def
