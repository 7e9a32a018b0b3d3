# libraries: the slow corner of RVT and LVT, macros last
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach lef [list $::env(TECH_LEF) {*}$::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE_CELLS)

# registers stay as written, so that layout and sign-off name them alike
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set_thread_count $::env(NUM_CORES)
read_rtl -top $::env(DESIGN_NAME) {*}$::env(VERILOG_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# clock gates of the wrapper stay, also where their enable is constant
set clock_gates [get_cells -quiet *u_icg]
puts "synth: [llength $clock_gates] clock gates kept"
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

synthesize -effort $::env(SYNTH_EFFORT) -stages $::env(RESULTS_DIR)/stages
report_results
report_estimate -path_count 4
report_cell_usage -flat
write_netlist $::env(RESULTS_DIR)/1_synth.v
