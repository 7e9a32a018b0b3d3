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
  error "esu.sdc: unknown mode $mode"
}

# clocks, asynchronous to each other in both modes
if {$mode eq "shift"} {
  set core_period 10000
  set scen_period 10000
} else {
  set core_period 1111
  set scen_period 3200
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name scen_clk -period $scen_period [get_ports scen_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set scen_outside [at_mean_arrival scen_clk]

# reference input, west edge
set reference [get_ports {ref_valid ref_i[*] ref_q[*]}]
set_input_delay {*}$core_outside -max [expr {$mode eq "shift" ? 0.5 * $core_period : 722}] $reference
set_input_delay {*}$core_outside -min 0 $reference

# beam outputs, east edge
set beam [get_ports {beam_out[*]}]
set_output_delay {*}$core_outside -max [expr {$mode eq "shift" ? 0.5 * $core_period : 500}] $beam
set_output_delay {*}$core_outside -min 0 $beam

# scenario link
set link_inputs [get_ports {scen_rx_valid scen_rx_data[*] scen_rx_last scen_tx_ready}]
set link_outputs [get_ports {scen_rx_ready scen_tx_valid scen_tx_data[*] scen_tx_last}]
set link_delay [expr {$mode eq "shift" ? 0.5 * $scen_period : 1440}]
set_input_delay {*}$scen_outside -max $link_delay $link_inputs
set_input_delay {*}$scen_outside -min 0 $link_inputs
set_output_delay {*}$scen_outside -max $link_delay $link_outputs
set_output_delay {*}$scen_outside -min 0 $link_outputs

# scan ports, half the period in either mode
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_outside -max [expr {0.5 * $core_period}] $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max [expr {0.5 * $core_period}] $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs

# resets
# Both reset inputs are asynchronous and enter through a two-stage reset
# synchronizer of their own domain, so their paths are bounded by one core_clk
# period and have no hold check.
set resets [get_ports {core_rst_n scen_rst_n}]
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$scen_outside 0 [get_ports scen_rst_n]
set_max_delay $core_period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# clock domain crossings
# The Gray pointers and the link handshake's request and acknowledge reach
# the first stage of a synchronizer in the other domain. Each is bounded by one
# core_clk period, and hold is not checked across the asynchronous clocks.
set synchronizer_inputs [get_pins {*pointer_sync.stage1*/D *handshake_sync.stage1*/D *request_sync.stage1*/D}]
set_max_delay $core_period -ignore_clock_latency -to $synchronizer_inputs
set_false_path -hold -to $synchronizer_inputs

# The FIFO words are read only once the synchronized pointer shows them
# written, so they are stable when sampled. They carry the same bound.
set command_words [get_cells {u_command_fifo.words*}]
set_max_delay $core_period -ignore_clock_latency -from $command_words -to [get_clocks core_clk]
set_false_path -hold -from $command_words -to [get_clocks core_clk]
set response_words [get_cells {u_response_fifo.words*}]
set_max_delay $core_period -ignore_clock_latency -from $response_words -to [get_clocks scen_clk]
set_false_path -hold -from $response_words -to [get_clocks scen_clk]
