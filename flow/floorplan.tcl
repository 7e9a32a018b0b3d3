set results $::env(RESULTS_DIR)
set_thread_count $::env(NUM_CORES)

# design
foreach lef [list $::env(TECH_LEF) {*}$::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
source flow/read_liberty.tcl
read_verilog $results/1_synth.v
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# outline and rows
initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# macros, taps, grid and pins
source $::env(DESIGN_CONFIG_DIR)/macros.tcl
tapcell -distance $::env(TAPCELL_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)
source $::env(PDN_TCL)
pdngen
foreach script $::env(POST_PDN_TCL) {
  source $script
}
source $::env(DESIGN_CONFIG_DIR)/pins.tcl

# scan flops
source flow/scan_replace.tcl

report_design_area
write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
write_verilog $results/2_floorplan.v
