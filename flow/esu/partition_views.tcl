set views $::env(VIEWS_DIR)
set view $::env(VIEW_NAME)
set_thread_count $::env(NUM_CORES)

foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(PARTITION_DB)

# the partition's constraints leave out the driving cell for a timing model
set ::timing_model 1
read_sdc $::env(PARTITION_SDC)

# scan arcs stay in the view, so that shift is timed at the top
unset_case_analysis [get_ports scan_en]

source $::env(SET_RC_TCL)
estimate_parasitics -placement
set cell esu_beam
if {[info exists ::env(PARTITION_MASTER)]} {
  set cell $::env(PARTITION_MASTER)
}
write_timing_model -library_name ${cell}_$view $views/${cell}_$view.lib

# every layer that the partition routes on is closed to the top, M7 included
if {$view eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$cell.lef
}
