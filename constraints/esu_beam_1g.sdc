# Written by scripts/grade_sdc.py from constraints/esu_beam.sdc (make grade-sdc); do not edit.
# Release 1.5, the 1.0 GHz grade: core_clk at 1000 ps in func mode; every other line,
# port budgets and crossing bounds included, as in esu_beam.sdc.

# mode: func or shift, from MODE (Tcl or environment), else the sign-off mode
if {[info exists ::MODE]} {
  set mode $::MODE
} elseif {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "esu_beam_1g.sdc: unknown mode $mode"
}

# core_clk
if {$mode eq "shift"} {
  set core_period 10000
} else {
  set core_period 1000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAMs have a typical view only, so they take twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# scan enable
if {$mode eq "func"} {
  # held low in functional mode and timed as an input in shift
  set_case_analysis 0 [get_ports scan_en]
}

# port loads and drivers
set_load 5 [all_outputs]
# a partition's timing models are written without the driver, which they would
# otherwise count into every arc from an input
if {![info exists ::timing_model] || !$::timing_model} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# port budget: 65% of the period outside the partition, from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set outside_delay [expr {0.65 * $core_period}]
set data_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $outside_delay $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $outside_delay [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
