set results $::env(RESULTS_DIR)
set views $results/views

read_db $results/6_final.odb
write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
