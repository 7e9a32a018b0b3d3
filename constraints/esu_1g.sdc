# Written by scripts/grade_sdc.py from constraints/esu.sdc (make grade-sdc); do not edit.
# Release 1.5, the 1.0 GHz grade: core_clk at 1000 ps in func mode; every other line,
# port budgets and crossing bounds included, as in esu.sdc.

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
  error "esu_1g.sdc: unknown mode $mode"
}

# clocks
# The two clocks are asynchronous in both modes but get no clock groups, so
# that each crossing below keeps its bound and any other path between them
# shows up as a failing synchronous path.
if {$mode eq "shift"} {
  set core_period 10000
  set scen_period 10000
} else {
  set core_period 1000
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

# scan enable
if {$mode eq "func"} {
  # held low in functional mode, and timed as an input in shift
  set_case_analysis 0 [get_ports scan_en]
}

# port loads and drivers
set_load 5 [all_outputs]
# timing models are written without the driver, which they would otherwise
# count into every arc from an input
if {![info exists ::timing_model] || !$::timing_model} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set scen_outside [at_mean_arrival scen_clk]
set half_core [expr {0.5 * $core_period}]

# reference input, west edge
set reference [get_ports {ref_valid ref_i[*] ref_q[*]}]
set_input_delay {*}$core_outside -max [expr {$mode eq "shift" ? $half_core : 722}] $reference
set_input_delay {*}$core_outside -min 0 $reference

# beam outputs, east edge
set beam [get_ports {beam_out[*]}]
set_output_delay {*}$core_outside -max [expr {$mode eq "shift" ? $half_core : 500}] $beam
set_output_delay {*}$core_outside -min 0 $beam

# scenario link, west edge
set link_inputs [get_ports {scen_rx_valid scen_rx_data[*] scen_rx_last scen_tx_ready}]
set link_outputs [get_ports {scen_rx_ready scen_tx_valid scen_tx_data[*] scen_tx_last}]
set link_delay [expr {$mode eq "shift" ? 0.5 * $scen_period : 1440}]
set_input_delay {*}$scen_outside -max $link_delay $link_inputs
set_input_delay {*}$scen_outside -min 0 $link_inputs
set_output_delay {*}$scen_outside -max $link_delay $link_outputs
set_output_delay {*}$scen_outside -min 0 $link_outputs

# scan ports, half the period of their chain's clock in either mode
# The last chain holds the scen_clk flops and the others the core_clk flops,
# so scan_in[3] and scan_out[3] are timed against scen_clk.
set half_scen [expr {0.5 * $scen_period}]
set scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$core_outside -max $half_core $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max $half_core $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs
set_input_delay {*}$scen_outside -max $half_scen [get_ports {scan_in[3]}]
set_input_delay {*}$scen_outside -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$scen_outside -max $half_scen [get_ports {scan_out[3]}]
set_output_delay {*}$scen_outside -min 0 [get_ports {scan_out[3]}]

# resets
# Each reset input is asynchronous and reaches only the first stage of a
# reset synchronizer of its own domain. Its path is bounded by one core_clk
# period and has no hold check.
set resets [get_ports {core_rst_n scen_rst_n}]
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$scen_outside 0 [get_ports scen_rst_n]
set_max_delay $core_period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# crossings from scen_clk to core_clk
set core_clock [get_clocks core_clk]
set scen_clock [get_clocks scen_clk]

# The command FIFO's Gray write pointer reaches a two-stage synchronizer, and
# only one of its bits changes per step. Bounded by one core_clk period, so
# that the reader sees a word no later than the pointer's new value.
set command_write_pointer [get_cells {u_command_fifo.write_gray*}]
set_max_delay $core_period -ignore_clock_latency -from $command_write_pointer -to $core_clock
set_false_path -hold -from $command_write_pointer -to $core_clock

# The command words are read only once the synchronized write pointer shows
# them written, so they are stable whenever the core samples them. Bounded by
# the same period as the pointer that qualifies them.
set command_words [get_cells {u_command_fifo.words*}]
set_max_delay $core_period -ignore_clock_latency -from $command_words -to $core_clock
set_false_path -hold -from $command_words -to $core_clock

# The response FIFO's Gray read pointer returns to the core's synchronizer.
set response_read_pointer [get_cells {u_response_fifo.read_gray*}]
set_max_delay $core_period -ignore_clock_latency -from $response_read_pointer -to $core_clock
set_false_path -hold -from $response_read_pointer -to $core_clock

# The scenario side's request and acknowledge are four-phase levels, each
# held until the core side has answered through its synchronizer.
set scen_handshake [get_cells {u_link_scen_control.scen_request* u_link_scen_control.scen_acknowledge*}]
set_max_delay $core_period -ignore_clock_latency -from $scen_handshake -to $core_clock
set_false_path -hold -from $scen_handshake -to $core_clock

# crossings from core_clk to scen_clk

# The command FIFO's Gray read pointer returns to the writer's synchronizer.
set command_read_pointer [get_cells {u_command_fifo.read_gray*}]
set_max_delay $core_period -ignore_clock_latency -from $command_read_pointer -to $scen_clock
set_false_path -hold -from $command_read_pointer -to $scen_clock

# The response FIFO's Gray write pointer reaches the transmitter's
# synchronizer, one bit changing per step.
set response_write_pointer [get_cells {u_response_fifo.write_gray*}]
set_max_delay $core_period -ignore_clock_latency -from $response_write_pointer -to $scen_clock
set_false_path -hold -from $response_write_pointer -to $scen_clock

# The response words are read only behind the synchronized write pointer, as
# the command words are.
set response_words [get_cells {u_response_fifo.words*}]
set_max_delay $core_period -ignore_clock_latency -from $response_words -to $scen_clock
set_false_path -hold -from $response_words -to $scen_clock

# The core side's request is a level, held until the scenario side has
# answered through its synchronizer. From release 1.4 the core side's open
# level (core_open) crosses the same way, and the pattern takes both.
set core_handshake [get_cells {u_link_core_control.core_*}]
set_max_delay $core_period -ignore_clock_latency -from $core_handshake -to $scen_clock
set_false_path -hold -from $core_handshake -to $scen_clock
