# Upwelling-ESU hand-off view. Generated, do not edit: make views, flow/mode_sdc.tcl, constraints/esu.sdc in mode shift on the routed database.
# Rebuild with make from a clean checkout; sign-off compares this copy with the rebuilt one.
###############################################################################
# Created by write_sdc
###############################################################################
current_design esu
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name core_clk -period 10000.0000 [get_ports {core_clk}]
set_clock_uncertainty -setup 33.0000 core_clk
set_clock_uncertainty -hold 8.0000 core_clk
set_propagated_clock [get_clocks {core_clk}]
create_clock -name scen_clk -period 10000.0000 [get_ports {scen_clk}]
set_clock_uncertainty -setup 33.0000 scen_clk
set_clock_uncertainty -hold 8.0000 scen_clk
set_propagated_clock [get_clocks {scen_clk}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {core_rst_n}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {ref_i[0]}]
set_input_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {ref_i[0]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {ref_i[10]}]
set_input_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {ref_i[10]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {ref_i[11]}]
set_input_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {ref_i[11]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {ref_i[1]}]
set_input_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {ref_i[1]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {ref_i[2]}]
set_input_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {ref_i[2]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {ref_i[3]}]
set_input_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {ref_i[3]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {ref_i[4]}]
set_input_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {ref_i[4]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {ref_i[5]}]
set_input_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {ref_i[5]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {ref_i[6]}]
set_input_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {ref_i[6]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {ref_i[7]}]
set_input_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {ref_i[7]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {ref_i[8]}]
set_input_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {ref_i[8]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {ref_i[9]}]
set_input_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {ref_i[9]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {ref_q[0]}]
set_input_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {ref_q[0]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {ref_q[10]}]
set_input_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {ref_q[10]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {ref_q[11]}]
set_input_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {ref_q[11]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {ref_q[1]}]
set_input_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {ref_q[1]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {ref_q[2]}]
set_input_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {ref_q[2]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {ref_q[3]}]
set_input_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {ref_q[3]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {ref_q[4]}]
set_input_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {ref_q[4]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {ref_q[5]}]
set_input_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {ref_q[5]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {ref_q[6]}]
set_input_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {ref_q[6]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {ref_q[7]}]
set_input_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {ref_q[7]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {ref_q[8]}]
set_input_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {ref_q[8]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {ref_q[9]}]
set_input_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {ref_q[9]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {ref_valid}]
set_input_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {ref_valid}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {scan_en}]
set_input_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {scan_en}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 0.0000 -clock [get_clocks {scen_clk}] -min -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 5000.0000 -clock [get_clocks {scen_clk}] -max -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 0.0000 -clock [get_clocks {scen_clk}] -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_rst_n}]
set_input_delay 0.0000 -clock [get_clocks {scen_clk}] -min -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_rx_data[0]}]
set_input_delay 5000.0000 -clock [get_clocks {scen_clk}] -max -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_rx_data[0]}]
set_input_delay 0.0000 -clock [get_clocks {scen_clk}] -min -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_rx_data[10]}]
set_input_delay 5000.0000 -clock [get_clocks {scen_clk}] -max -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_rx_data[10]}]
set_input_delay 0.0000 -clock [get_clocks {scen_clk}] -min -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_rx_data[11]}]
set_input_delay 5000.0000 -clock [get_clocks {scen_clk}] -max -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_rx_data[11]}]
set_input_delay 0.0000 -clock [get_clocks {scen_clk}] -min -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_rx_data[12]}]
set_input_delay 5000.0000 -clock [get_clocks {scen_clk}] -max -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_rx_data[12]}]
set_input_delay 0.0000 -clock [get_clocks {scen_clk}] -min -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_rx_data[13]}]
set_input_delay 5000.0000 -clock [get_clocks {scen_clk}] -max -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_rx_data[13]}]
set_input_delay 0.0000 -clock [get_clocks {scen_clk}] -min -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_rx_data[14]}]
set_input_delay 5000.0000 -clock [get_clocks {scen_clk}] -max -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_rx_data[14]}]
set_input_delay 0.0000 -clock [get_clocks {scen_clk}] -min -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_rx_data[15]}]
set_input_delay 5000.0000 -clock [get_clocks {scen_clk}] -max -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_rx_data[15]}]
set_input_delay 0.0000 -clock [get_clocks {scen_clk}] -min -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_rx_data[16]}]
set_input_delay 5000.0000 -clock [get_clocks {scen_clk}] -max -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_rx_data[16]}]
set_input_delay 0.0000 -clock [get_clocks {scen_clk}] -min -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_rx_data[17]}]
set_input_delay 5000.0000 -clock [get_clocks {scen_clk}] -max -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_rx_data[17]}]
set_input_delay 0.0000 -clock [get_clocks {scen_clk}] -min -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_rx_data[18]}]
set_input_delay 5000.0000 -clock [get_clocks {scen_clk}] -max -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_rx_data[18]}]
set_input_delay 0.0000 -clock [get_clocks {scen_clk}] -min -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_rx_data[19]}]
set_input_delay 5000.0000 -clock [get_clocks {scen_clk}] -max -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_rx_data[19]}]
set_input_delay 0.0000 -clock [get_clocks {scen_clk}] -min -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_rx_data[1]}]
set_input_delay 5000.0000 -clock [get_clocks {scen_clk}] -max -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_rx_data[1]}]
set_input_delay 0.0000 -clock [get_clocks {scen_clk}] -min -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_rx_data[20]}]
set_input_delay 5000.0000 -clock [get_clocks {scen_clk}] -max -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_rx_data[20]}]
set_input_delay 0.0000 -clock [get_clocks {scen_clk}] -min -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_rx_data[21]}]
set_input_delay 5000.0000 -clock [get_clocks {scen_clk}] -max -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_rx_data[21]}]
set_input_delay 0.0000 -clock [get_clocks {scen_clk}] -min -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_rx_data[22]}]
set_input_delay 5000.0000 -clock [get_clocks {scen_clk}] -max -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_rx_data[22]}]
set_input_delay 0.0000 -clock [get_clocks {scen_clk}] -min -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_rx_data[23]}]
set_input_delay 5000.0000 -clock [get_clocks {scen_clk}] -max -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_rx_data[23]}]
set_input_delay 0.0000 -clock [get_clocks {scen_clk}] -min -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_rx_data[24]}]
set_input_delay 5000.0000 -clock [get_clocks {scen_clk}] -max -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_rx_data[24]}]
set_input_delay 0.0000 -clock [get_clocks {scen_clk}] -min -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_rx_data[25]}]
set_input_delay 5000.0000 -clock [get_clocks {scen_clk}] -max -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_rx_data[25]}]
set_input_delay 0.0000 -clock [get_clocks {scen_clk}] -min -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_rx_data[26]}]
set_input_delay 5000.0000 -clock [get_clocks {scen_clk}] -max -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_rx_data[26]}]
set_input_delay 0.0000 -clock [get_clocks {scen_clk}] -min -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_rx_data[27]}]
set_input_delay 5000.0000 -clock [get_clocks {scen_clk}] -max -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_rx_data[27]}]
set_input_delay 0.0000 -clock [get_clocks {scen_clk}] -min -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_rx_data[28]}]
set_input_delay 5000.0000 -clock [get_clocks {scen_clk}] -max -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_rx_data[28]}]
set_input_delay 0.0000 -clock [get_clocks {scen_clk}] -min -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_rx_data[29]}]
set_input_delay 5000.0000 -clock [get_clocks {scen_clk}] -max -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_rx_data[29]}]
set_input_delay 0.0000 -clock [get_clocks {scen_clk}] -min -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_rx_data[2]}]
set_input_delay 5000.0000 -clock [get_clocks {scen_clk}] -max -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_rx_data[2]}]
set_input_delay 0.0000 -clock [get_clocks {scen_clk}] -min -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_rx_data[30]}]
set_input_delay 5000.0000 -clock [get_clocks {scen_clk}] -max -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_rx_data[30]}]
set_input_delay 0.0000 -clock [get_clocks {scen_clk}] -min -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_rx_data[31]}]
set_input_delay 5000.0000 -clock [get_clocks {scen_clk}] -max -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_rx_data[31]}]
set_input_delay 0.0000 -clock [get_clocks {scen_clk}] -min -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_rx_data[3]}]
set_input_delay 5000.0000 -clock [get_clocks {scen_clk}] -max -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_rx_data[3]}]
set_input_delay 0.0000 -clock [get_clocks {scen_clk}] -min -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_rx_data[4]}]
set_input_delay 5000.0000 -clock [get_clocks {scen_clk}] -max -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_rx_data[4]}]
set_input_delay 0.0000 -clock [get_clocks {scen_clk}] -min -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_rx_data[5]}]
set_input_delay 5000.0000 -clock [get_clocks {scen_clk}] -max -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_rx_data[5]}]
set_input_delay 0.0000 -clock [get_clocks {scen_clk}] -min -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_rx_data[6]}]
set_input_delay 5000.0000 -clock [get_clocks {scen_clk}] -max -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_rx_data[6]}]
set_input_delay 0.0000 -clock [get_clocks {scen_clk}] -min -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_rx_data[7]}]
set_input_delay 5000.0000 -clock [get_clocks {scen_clk}] -max -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_rx_data[7]}]
set_input_delay 0.0000 -clock [get_clocks {scen_clk}] -min -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_rx_data[8]}]
set_input_delay 5000.0000 -clock [get_clocks {scen_clk}] -max -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_rx_data[8]}]
set_input_delay 0.0000 -clock [get_clocks {scen_clk}] -min -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_rx_data[9]}]
set_input_delay 5000.0000 -clock [get_clocks {scen_clk}] -max -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_rx_data[9]}]
set_input_delay 0.0000 -clock [get_clocks {scen_clk}] -min -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_rx_last}]
set_input_delay 5000.0000 -clock [get_clocks {scen_clk}] -max -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_rx_last}]
set_input_delay 0.0000 -clock [get_clocks {scen_clk}] -min -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_rx_valid}]
set_input_delay 5000.0000 -clock [get_clocks {scen_clk}] -max -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_rx_valid}]
set_input_delay 0.0000 -clock [get_clocks {scen_clk}] -min -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_tx_ready}]
set_input_delay 5000.0000 -clock [get_clocks {scen_clk}] -max -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_tx_ready}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[0]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[0]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[100]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[100]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[101]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[101]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[102]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[102]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[103]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[103]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[104]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[104]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[105]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[105]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[106]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[106]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[107]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[107]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[108]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[108]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[109]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[109]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[10]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[10]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[110]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[110]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[111]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[111]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[112]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[112]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[113]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[113]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[114]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[114]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[115]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[115]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[116]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[116]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[117]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[117]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[118]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[118]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[119]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[119]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[11]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[11]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[120]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[120]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[121]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[121]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[122]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[122]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[123]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[123]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[124]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[124]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[125]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[125]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[126]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[126]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[127]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[127]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[128]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[128]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[129]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[129]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[12]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[12]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[130]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[130]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[131]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[131]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[132]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[132]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[133]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[133]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[134]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[134]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[135]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[135]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[136]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[136]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[137]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[137]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[138]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[138]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[139]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[139]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[13]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[13]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[140]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[140]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[141]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[141]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[142]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[142]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[143]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[143]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[144]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[144]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[145]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[145]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[146]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[146]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[147]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[147]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[148]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[148]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[149]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[149]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[14]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[14]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[150]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[150]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[151]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[151]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[152]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[152]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[153]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[153]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[154]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[154]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[155]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[155]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[156]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[156]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[157]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[157]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[158]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[158]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[159]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[159]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[15]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[15]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[160]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[160]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[161]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[161]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[162]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[162]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[163]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[163]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[164]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[164]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[165]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[165]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[166]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[166]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[167]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[167]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[168]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[168]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[169]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[169]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[16]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[16]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[170]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[170]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[171]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[171]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[172]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[172]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[173]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[173]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[174]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[174]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[175]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[175]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[176]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[176]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[177]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[177]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[178]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[178]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[179]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[179]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[17]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[17]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[180]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[180]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[181]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[181]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[182]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[182]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[183]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[183]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[184]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[184]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[185]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[185]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[186]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[186]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[187]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[187]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[188]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[188]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[189]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[189]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[18]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[18]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[190]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[190]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[191]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[191]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[192]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[192]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[193]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[193]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[194]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[194]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[195]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[195]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[196]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[196]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[197]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[197]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[198]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[198]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[199]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[199]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[19]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[19]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[1]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[1]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[200]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[200]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[201]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[201]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[202]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[202]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[203]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[203]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[204]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[204]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[205]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[205]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[206]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[206]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[207]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[207]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[208]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[208]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[209]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[209]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[20]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[20]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[210]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[210]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[211]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[211]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[212]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[212]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[213]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[213]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[214]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[214]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[215]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[215]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[216]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[216]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[217]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[217]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[218]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[218]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[219]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[219]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[21]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[21]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[220]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[220]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[221]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[221]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[222]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[222]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[223]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[223]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[22]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[22]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[23]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[23]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[24]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[24]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[25]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[25]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[26]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[26]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[27]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[27]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[28]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[28]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[29]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[29]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[2]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[2]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[30]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[30]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[31]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[31]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[32]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[32]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[33]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[33]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[34]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[34]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[35]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[35]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[36]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[36]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[37]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[37]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[38]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[38]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[39]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[39]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[3]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[3]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[40]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[40]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[41]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[41]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[42]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[42]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[43]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[43]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[44]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[44]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[45]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[45]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[46]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[46]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[47]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[47]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[48]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[48]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[49]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[49]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[4]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[4]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[50]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[50]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[51]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[51]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[52]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[52]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[53]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[53]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[54]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[54]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[55]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[55]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[56]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[56]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[57]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[57]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[58]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[58]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[59]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[59]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[5]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[5]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[60]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[60]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[61]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[61]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[62]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[62]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[63]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[63]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[64]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[64]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[65]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[65]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[66]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[66]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[67]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[67]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[68]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[68]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[69]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[69]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[6]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[6]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[70]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[70]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[71]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[71]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[72]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[72]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[73]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[73]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[74]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[74]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[75]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[75]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[76]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[76]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[77]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[77]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[78]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[78]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[79]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[79]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[7]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[7]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[80]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[80]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[81]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[81]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[82]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[82]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[83]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[83]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[84]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[84]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[85]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[85]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[86]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[86]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[87]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[87]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[88]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[88]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[89]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[89]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[8]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[8]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[90]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[90]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[91]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[91]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[92]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[92]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[93]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[93]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[94]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[94]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[95]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[95]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[96]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[96]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[97]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[97]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[98]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[98]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[99]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[99]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[9]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {beam_out[9]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 5000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_executor.g_beam_bin[2].u_beam_bin.value[0]$_SDFF_PP0_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 0.0000 -clock [get_clocks {scen_clk}] -min -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 5000.0000 -clock [get_clocks {scen_clk}] -max -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 0.0000 -clock [get_clocks {scen_clk}] -min -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_rx_ready}]
set_output_delay 5000.0000 -clock [get_clocks {scen_clk}] -max -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_rx_ready}]
set_output_delay 0.0000 -clock [get_clocks {scen_clk}] -min -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_tx_data[0]}]
set_output_delay 5000.0000 -clock [get_clocks {scen_clk}] -max -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_tx_data[0]}]
set_output_delay 0.0000 -clock [get_clocks {scen_clk}] -min -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_tx_data[10]}]
set_output_delay 5000.0000 -clock [get_clocks {scen_clk}] -max -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_tx_data[10]}]
set_output_delay 0.0000 -clock [get_clocks {scen_clk}] -min -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_tx_data[11]}]
set_output_delay 5000.0000 -clock [get_clocks {scen_clk}] -max -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_tx_data[11]}]
set_output_delay 0.0000 -clock [get_clocks {scen_clk}] -min -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_tx_data[12]}]
set_output_delay 5000.0000 -clock [get_clocks {scen_clk}] -max -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_tx_data[12]}]
set_output_delay 0.0000 -clock [get_clocks {scen_clk}] -min -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_tx_data[13]}]
set_output_delay 5000.0000 -clock [get_clocks {scen_clk}] -max -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_tx_data[13]}]
set_output_delay 0.0000 -clock [get_clocks {scen_clk}] -min -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_tx_data[14]}]
set_output_delay 5000.0000 -clock [get_clocks {scen_clk}] -max -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_tx_data[14]}]
set_output_delay 0.0000 -clock [get_clocks {scen_clk}] -min -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_tx_data[15]}]
set_output_delay 5000.0000 -clock [get_clocks {scen_clk}] -max -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_tx_data[15]}]
set_output_delay 0.0000 -clock [get_clocks {scen_clk}] -min -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_tx_data[16]}]
set_output_delay 5000.0000 -clock [get_clocks {scen_clk}] -max -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_tx_data[16]}]
set_output_delay 0.0000 -clock [get_clocks {scen_clk}] -min -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_tx_data[17]}]
set_output_delay 5000.0000 -clock [get_clocks {scen_clk}] -max -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_tx_data[17]}]
set_output_delay 0.0000 -clock [get_clocks {scen_clk}] -min -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_tx_data[18]}]
set_output_delay 5000.0000 -clock [get_clocks {scen_clk}] -max -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_tx_data[18]}]
set_output_delay 0.0000 -clock [get_clocks {scen_clk}] -min -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_tx_data[19]}]
set_output_delay 5000.0000 -clock [get_clocks {scen_clk}] -max -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_tx_data[19]}]
set_output_delay 0.0000 -clock [get_clocks {scen_clk}] -min -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_tx_data[1]}]
set_output_delay 5000.0000 -clock [get_clocks {scen_clk}] -max -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_tx_data[1]}]
set_output_delay 0.0000 -clock [get_clocks {scen_clk}] -min -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_tx_data[20]}]
set_output_delay 5000.0000 -clock [get_clocks {scen_clk}] -max -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_tx_data[20]}]
set_output_delay 0.0000 -clock [get_clocks {scen_clk}] -min -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_tx_data[21]}]
set_output_delay 5000.0000 -clock [get_clocks {scen_clk}] -max -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_tx_data[21]}]
set_output_delay 0.0000 -clock [get_clocks {scen_clk}] -min -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_tx_data[22]}]
set_output_delay 5000.0000 -clock [get_clocks {scen_clk}] -max -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_tx_data[22]}]
set_output_delay 0.0000 -clock [get_clocks {scen_clk}] -min -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_tx_data[23]}]
set_output_delay 5000.0000 -clock [get_clocks {scen_clk}] -max -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_tx_data[23]}]
set_output_delay 0.0000 -clock [get_clocks {scen_clk}] -min -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_tx_data[24]}]
set_output_delay 5000.0000 -clock [get_clocks {scen_clk}] -max -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_tx_data[24]}]
set_output_delay 0.0000 -clock [get_clocks {scen_clk}] -min -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_tx_data[25]}]
set_output_delay 5000.0000 -clock [get_clocks {scen_clk}] -max -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_tx_data[25]}]
set_output_delay 0.0000 -clock [get_clocks {scen_clk}] -min -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_tx_data[26]}]
set_output_delay 5000.0000 -clock [get_clocks {scen_clk}] -max -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_tx_data[26]}]
set_output_delay 0.0000 -clock [get_clocks {scen_clk}] -min -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_tx_data[27]}]
set_output_delay 5000.0000 -clock [get_clocks {scen_clk}] -max -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_tx_data[27]}]
set_output_delay 0.0000 -clock [get_clocks {scen_clk}] -min -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_tx_data[28]}]
set_output_delay 5000.0000 -clock [get_clocks {scen_clk}] -max -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_tx_data[28]}]
set_output_delay 0.0000 -clock [get_clocks {scen_clk}] -min -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_tx_data[29]}]
set_output_delay 5000.0000 -clock [get_clocks {scen_clk}] -max -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_tx_data[29]}]
set_output_delay 0.0000 -clock [get_clocks {scen_clk}] -min -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_tx_data[2]}]
set_output_delay 5000.0000 -clock [get_clocks {scen_clk}] -max -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_tx_data[2]}]
set_output_delay 0.0000 -clock [get_clocks {scen_clk}] -min -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_tx_data[30]}]
set_output_delay 5000.0000 -clock [get_clocks {scen_clk}] -max -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_tx_data[30]}]
set_output_delay 0.0000 -clock [get_clocks {scen_clk}] -min -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_tx_data[31]}]
set_output_delay 5000.0000 -clock [get_clocks {scen_clk}] -max -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_tx_data[31]}]
set_output_delay 0.0000 -clock [get_clocks {scen_clk}] -min -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_tx_data[3]}]
set_output_delay 5000.0000 -clock [get_clocks {scen_clk}] -max -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_tx_data[3]}]
set_output_delay 0.0000 -clock [get_clocks {scen_clk}] -min -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_tx_data[4]}]
set_output_delay 5000.0000 -clock [get_clocks {scen_clk}] -max -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_tx_data[4]}]
set_output_delay 0.0000 -clock [get_clocks {scen_clk}] -min -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_tx_data[5]}]
set_output_delay 5000.0000 -clock [get_clocks {scen_clk}] -max -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_tx_data[5]}]
set_output_delay 0.0000 -clock [get_clocks {scen_clk}] -min -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_tx_data[6]}]
set_output_delay 5000.0000 -clock [get_clocks {scen_clk}] -max -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_tx_data[6]}]
set_output_delay 0.0000 -clock [get_clocks {scen_clk}] -min -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_tx_data[7]}]
set_output_delay 5000.0000 -clock [get_clocks {scen_clk}] -max -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_tx_data[7]}]
set_output_delay 0.0000 -clock [get_clocks {scen_clk}] -min -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_tx_data[8]}]
set_output_delay 5000.0000 -clock [get_clocks {scen_clk}] -max -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_tx_data[8]}]
set_output_delay 0.0000 -clock [get_clocks {scen_clk}] -min -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_tx_data[9]}]
set_output_delay 5000.0000 -clock [get_clocks {scen_clk}] -max -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_tx_data[9]}]
set_output_delay 0.0000 -clock [get_clocks {scen_clk}] -min -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_tx_last}]
set_output_delay 5000.0000 -clock [get_clocks {scen_clk}] -max -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_tx_last}]
set_output_delay 0.0000 -clock [get_clocks {scen_clk}] -min -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_tx_valid}]
set_output_delay 5000.0000 -clock [get_clocks {scen_clk}] -max -add_delay -reference_pin [get_pins {u_command_fifo.words[0][12]$_DFFE_PP_/CLK}] [get_ports {scen_tx_valid}]
set_max_delay -ignore_clock_latency\
    -from [list [get_cells {u_command_fifo.read_gray[0]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.read_gray[1]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.read_gray[2]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.read_gray[3]$_DFFE_PP_}]]\
    -to [get_clocks {scen_clk}] 10000.0000
set_max_delay -ignore_clock_latency\
    -from [list [get_cells {u_command_fifo.words[0][0]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][10]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][11]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][12]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][13]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][14]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][15]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][16]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][17]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][18]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][19]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][1]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][20]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][21]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][22]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][23]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][24]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][25]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][26]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][27]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][28]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][29]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][2]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][30]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][31]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][32]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][33]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][34]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][35]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][36]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][37]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][38]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][39]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][3]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][40]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][41]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][42]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][43]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][44]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][45]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][46]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][47]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][48]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][49]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][4]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][50]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][51]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][52]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][53]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][54]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][55]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][56]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][57]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][58]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][59]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][5]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][60]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][61]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][62]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][63]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][64]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][65]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][66]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][67]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][68]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][69]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][6]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][70]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][71]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][72]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][73]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][74]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][75]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][76]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][77]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][78]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][79]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][7]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][80]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][81]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][82]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][83]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][84]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][85]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][86]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][87]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][88]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][89]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][8]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][90]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][91]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][92]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][93]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][94]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][95]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][96]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][97]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][9]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][0]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][10]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][11]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][12]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][13]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][14]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][15]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][16]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][17]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][18]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][19]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][1]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][20]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][21]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][22]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][23]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][24]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][25]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][26]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][27]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][28]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][29]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][2]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][30]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][31]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][32]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][33]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][34]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][35]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][36]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][37]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][38]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][39]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][3]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][40]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][41]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][42]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][43]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][44]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][45]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][46]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][47]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][48]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][49]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][4]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][50]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][51]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][52]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][53]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][54]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][55]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][56]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][57]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][58]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][59]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][5]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][60]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][61]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][62]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][63]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][64]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][65]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][66]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][67]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][68]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][69]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][6]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][70]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][71]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][72]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][73]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][74]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][75]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][76]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][77]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][78]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][79]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][7]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][80]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][81]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][82]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][83]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][84]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][85]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][86]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][87]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][88]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][89]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][8]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][90]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][91]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][92]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][93]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][94]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][95]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][96]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][97]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][9]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][0]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][10]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][11]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][12]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][13]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][14]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][15]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][16]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][17]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][18]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][19]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][1]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][20]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][21]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][22]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][23]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][24]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][25]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][26]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][27]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][28]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][29]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][2]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][30]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][31]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][32]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][33]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][34]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][35]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][36]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][37]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][38]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][39]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][3]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][40]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][41]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][42]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][43]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][44]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][45]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][46]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][47]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][48]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][49]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][4]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][50]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][51]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][52]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][53]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][54]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][55]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][56]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][57]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][58]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][59]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][5]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][60]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][61]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][62]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][63]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][64]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][65]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][66]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][67]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][68]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][69]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][6]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][70]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][71]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][72]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][73]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][74]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][75]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][76]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][77]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][78]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][79]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][7]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][80]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][81]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][82]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][83]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][84]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][85]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][86]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][87]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][88]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][89]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][8]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][90]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][91]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][92]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][93]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][94]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][95]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][96]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][97]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][9]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][0]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][10]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][11]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][12]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][13]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][14]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][15]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][16]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][17]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][18]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][19]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][1]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][20]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][21]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][22]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][23]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][24]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][25]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][26]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][27]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][28]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][29]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][2]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][30]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][31]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][32]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][33]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][34]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][35]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][36]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][37]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][38]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][39]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][3]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][40]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][41]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][42]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][43]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][44]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][45]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][46]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][47]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][48]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][49]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][4]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][50]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][51]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][52]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][53]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][54]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][55]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][56]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][57]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][58]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][59]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][5]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][60]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][61]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][62]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][63]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][64]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][65]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][66]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][67]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][68]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][69]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][6]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][70]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][71]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][72]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][73]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][74]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][75]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][76]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][77]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][78]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][79]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][7]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][80]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][81]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][82]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][83]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][84]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][85]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][86]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][87]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][88]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][89]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][8]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][90]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][91]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][92]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][93]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][94]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][95]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][96]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][97]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][9]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][0]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][10]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][11]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][12]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][13]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][14]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][15]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][16]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][17]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][18]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][19]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][1]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][20]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][21]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][22]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][23]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][24]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][25]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][26]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][27]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][28]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][29]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][2]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][30]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][31]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][32]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][33]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][34]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][35]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][36]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][37]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][38]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][39]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][3]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][40]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][41]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][42]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][43]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][44]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][45]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][46]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][47]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][48]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][49]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][4]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][50]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][51]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][52]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][53]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][54]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][55]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][56]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][57]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][58]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][59]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][5]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][60]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][61]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][62]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][63]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][64]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][65]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][66]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][67]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][68]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][69]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][6]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][70]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][71]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][72]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][73]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][74]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][75]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][76]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][77]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][78]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][79]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][7]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][80]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][81]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][82]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][83]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][84]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][85]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][86]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][87]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][88]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][89]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][8]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][90]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][91]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][92]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][93]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][94]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][95]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][96]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][97]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][9]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][0]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][10]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][11]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][12]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][13]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][14]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][15]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][16]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][17]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][18]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][19]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][1]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][20]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][21]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][22]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][23]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][24]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][25]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][26]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][27]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][28]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][29]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][2]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][30]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][31]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][32]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][33]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][34]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][35]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][36]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][37]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][38]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][39]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][3]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][40]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][41]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][42]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][43]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][44]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][45]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][46]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][47]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][48]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][49]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][4]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][50]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][51]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][52]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][53]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][54]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][55]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][56]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][57]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][58]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][59]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][5]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][60]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][61]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][62]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][63]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][64]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][65]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][66]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][67]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][68]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][69]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][6]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][70]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][71]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][72]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][73]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][74]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][75]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][76]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][77]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][78]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][79]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][7]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][80]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][81]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][82]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][83]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][84]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][85]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][86]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][87]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][88]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][89]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][8]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][90]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][91]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][92]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][93]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][94]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][95]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][96]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][97]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][9]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][0]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][10]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][11]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][12]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][13]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][14]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][15]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][16]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][17]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][18]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][19]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][1]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][20]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][21]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][22]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][23]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][24]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][25]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][26]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][27]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][28]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][29]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][2]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][30]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][31]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][32]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][33]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][34]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][35]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][36]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][37]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][38]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][39]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][3]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][40]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][41]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][42]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][43]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][44]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][45]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][46]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][47]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][48]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][49]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][4]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][50]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][51]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][52]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][53]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][54]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][55]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][56]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][57]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][58]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][59]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][5]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][60]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][61]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][62]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][63]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][64]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][65]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][66]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][67]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][68]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][69]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][6]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][70]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][71]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][72]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][73]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][74]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][75]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][76]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][77]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][78]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][79]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][7]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][80]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][81]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][82]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][83]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][84]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][85]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][86]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][87]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][88]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][89]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][8]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][90]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][91]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][92]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][93]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][94]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][95]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][96]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][97]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][9]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][0]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][10]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][11]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][12]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][13]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][14]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][15]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][16]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][17]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][18]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][19]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][1]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][20]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][21]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][22]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][23]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][24]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][25]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][26]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][27]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][28]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][29]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][2]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][30]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][31]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][32]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][33]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][34]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][35]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][36]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][37]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][38]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][39]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][3]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][40]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][41]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][42]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][43]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][44]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][45]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][46]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][47]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][48]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][49]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][4]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][50]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][51]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][52]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][53]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][54]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][55]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][56]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][57]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][58]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][59]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][5]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][60]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][61]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][62]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][63]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][64]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][65]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][66]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][67]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][68]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][69]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][6]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][70]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][71]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][72]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][73]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][74]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][75]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][76]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][77]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][78]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][79]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][7]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][80]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][81]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][82]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][83]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][84]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][85]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][86]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][87]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][88]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][89]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][8]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][90]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][91]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][92]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][93]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][94]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][95]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][96]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][97]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][9]$_DFFE_PP_}]]\
    -to [get_clocks {core_clk}] 10000.0000
set_max_delay -ignore_clock_latency\
    -from [list [get_cells {u_command_fifo.write_gray[0]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.write_gray[1]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.write_gray[2]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.write_gray[3]$_DFFE_PP_}]]\
    -to [get_clocks {core_clk}] 10000.0000
set_max_delay -ignore_clock_latency\
    -from [list [get_cells {u_link_core_control.core_open$_SDFFE_PP0P_}]\
           [get_cells {u_link_core_control.core_request$_SDFFE_PP1P_}]]\
    -to [get_clocks {scen_clk}] 10000.0000
set_max_delay -ignore_clock_latency\
    -from [list [get_cells {u_link_scen_control.scen_acknowledge$_DFFE_PP_}]\
           [get_cells {u_link_scen_control.scen_request$_DFFE_PP_}]]\
    -to [get_clocks {core_clk}] 10000.0000
set_max_delay -ignore_clock_latency\
    -from [list [get_cells {u_response_fifo.read_gray[0]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.read_gray[1]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.read_gray[2]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.read_gray[3]$_DFFE_PP_}]]\
    -to [get_clocks {core_clk}] 10000.0000
set_max_delay -ignore_clock_latency\
    -from [list [get_cells {u_response_fifo.words[0][0]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][10]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][11]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][12]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][13]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][14]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][15]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][16]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][17]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][18]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][19]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][1]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][20]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][21]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][22]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][23]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][24]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][25]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][26]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][27]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][28]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][29]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][2]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][30]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][31]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][32]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][33]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][34]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][35]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][36]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][37]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][38]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][39]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][3]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][40]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][41]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][42]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][43]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][44]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][45]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][46]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][47]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][48]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][49]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][4]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][50]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][51]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][52]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][53]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][54]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][55]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][56]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][57]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][58]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][59]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][5]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][60]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][61]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][62]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][63]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][64]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][6]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][7]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][8]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][9]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][0]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][10]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][11]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][12]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][13]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][14]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][15]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][16]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][17]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][18]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][19]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][1]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][20]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][21]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][22]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][23]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][24]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][25]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][26]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][27]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][28]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][29]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][2]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][30]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][31]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][32]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][33]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][34]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][35]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][36]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][37]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][38]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][39]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][3]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][40]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][41]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][42]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][43]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][44]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][45]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][46]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][47]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][48]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][49]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][4]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][50]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][51]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][52]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][53]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][54]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][55]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][56]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][57]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][58]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][59]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][5]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][60]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][61]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][62]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][63]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][64]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][6]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][7]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][8]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][9]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][0]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][10]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][11]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][12]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][13]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][14]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][15]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][16]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][17]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][18]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][19]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][1]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][20]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][21]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][22]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][23]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][24]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][25]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][26]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][27]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][28]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][29]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][2]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][30]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][31]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][32]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][33]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][34]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][35]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][36]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][37]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][38]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][39]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][3]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][40]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][41]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][42]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][43]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][44]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][45]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][46]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][47]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][48]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][49]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][4]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][50]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][51]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][52]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][53]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][54]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][55]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][56]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][57]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][58]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][59]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][5]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][60]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][61]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][62]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][63]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][64]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][6]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][7]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][8]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][9]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][0]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][10]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][11]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][12]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][13]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][14]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][15]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][16]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][17]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][18]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][19]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][1]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][20]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][21]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][22]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][23]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][24]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][25]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][26]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][27]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][28]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][29]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][2]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][30]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][31]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][32]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][33]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][34]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][35]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][36]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][37]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][38]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][39]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][3]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][40]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][41]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][42]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][43]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][44]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][45]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][46]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][47]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][48]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][49]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][4]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][50]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][51]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][52]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][53]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][54]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][55]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][56]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][57]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][58]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][59]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][5]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][60]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][61]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][62]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][63]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][64]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][6]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][7]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][8]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][9]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][0]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][10]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][11]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][12]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][13]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][14]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][15]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][16]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][17]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][18]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][19]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][1]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][20]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][21]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][22]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][23]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][24]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][25]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][26]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][27]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][28]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][29]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][2]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][30]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][31]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][32]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][33]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][34]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][35]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][36]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][37]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][38]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][39]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][3]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][40]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][41]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][42]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][43]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][44]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][45]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][46]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][47]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][48]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][49]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][4]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][50]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][51]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][52]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][53]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][54]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][55]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][56]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][57]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][58]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][59]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][5]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][60]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][61]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][62]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][63]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][64]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][6]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][7]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][8]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][9]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][0]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][10]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][11]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][12]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][13]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][14]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][15]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][16]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][17]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][18]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][19]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][1]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][20]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][21]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][22]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][23]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][24]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][25]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][26]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][27]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][28]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][29]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][2]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][30]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][31]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][32]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][33]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][34]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][35]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][36]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][37]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][38]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][39]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][3]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][40]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][41]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][42]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][43]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][44]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][45]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][46]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][47]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][48]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][49]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][4]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][50]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][51]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][52]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][53]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][54]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][55]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][56]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][57]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][58]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][59]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][5]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][60]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][61]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][62]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][63]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][64]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][6]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][7]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][8]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][9]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][0]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][10]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][11]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][12]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][13]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][14]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][15]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][16]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][17]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][18]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][19]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][1]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][20]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][21]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][22]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][23]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][24]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][25]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][26]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][27]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][28]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][29]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][2]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][30]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][31]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][32]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][33]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][34]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][35]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][36]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][37]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][38]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][39]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][3]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][40]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][41]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][42]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][43]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][44]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][45]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][46]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][47]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][48]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][49]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][4]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][50]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][51]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][52]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][53]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][54]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][55]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][56]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][57]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][58]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][59]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][5]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][60]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][61]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][62]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][63]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][64]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][6]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][7]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][8]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][9]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][0]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][10]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][11]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][12]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][13]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][14]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][15]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][16]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][17]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][18]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][19]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][1]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][20]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][21]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][22]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][23]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][24]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][25]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][26]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][27]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][28]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][29]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][2]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][30]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][31]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][32]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][33]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][34]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][35]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][36]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][37]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][38]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][39]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][3]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][40]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][41]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][42]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][43]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][44]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][45]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][46]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][47]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][48]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][49]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][4]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][50]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][51]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][52]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][53]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][54]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][55]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][56]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][57]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][58]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][59]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][5]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][60]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][61]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][62]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][63]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][64]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][6]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][7]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][8]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][9]$_DFFE_PP_}]]\
    -to [get_clocks {scen_clk}] 10000.0000
set_max_delay -ignore_clock_latency\
    -from [list [get_cells {u_response_fifo.write_gray[0]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.write_gray[1]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.write_gray[2]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.write_gray[3]$_DFFE_PP_}]]\
    -to [get_clocks {scen_clk}] 10000.0000
set_max_delay -ignore_clock_latency\
    -from [list [get_ports {core_rst_n}]\
           [get_ports {scen_rst_n}]] 10000.0000
set_false_path -hold\
    -from [list [get_cells {u_command_fifo.read_gray[0]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.read_gray[1]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.read_gray[2]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.read_gray[3]$_DFFE_PP_}]\
           [get_cells {u_link_core_control.core_open$_SDFFE_PP0P_}]\
           [get_cells {u_link_core_control.core_request$_SDFFE_PP1P_}]\
           [get_cells {u_response_fifo.words[0][0]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][10]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][11]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][12]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][13]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][14]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][15]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][16]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][17]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][18]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][19]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][1]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][20]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][21]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][22]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][23]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][24]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][25]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][26]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][27]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][28]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][29]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][2]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][30]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][31]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][32]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][33]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][34]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][35]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][36]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][37]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][38]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][39]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][3]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][40]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][41]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][42]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][43]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][44]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][45]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][46]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][47]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][48]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][49]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][4]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][50]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][51]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][52]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][53]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][54]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][55]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][56]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][57]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][58]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][59]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][5]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][60]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][61]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][62]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][63]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][64]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][6]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][7]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][8]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[0][9]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][0]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][10]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][11]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][12]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][13]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][14]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][15]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][16]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][17]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][18]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][19]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][1]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][20]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][21]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][22]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][23]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][24]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][25]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][26]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][27]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][28]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][29]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][2]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][30]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][31]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][32]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][33]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][34]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][35]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][36]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][37]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][38]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][39]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][3]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][40]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][41]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][42]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][43]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][44]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][45]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][46]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][47]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][48]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][49]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][4]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][50]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][51]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][52]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][53]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][54]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][55]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][56]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][57]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][58]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][59]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][5]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][60]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][61]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][62]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][63]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][64]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][6]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][7]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][8]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[1][9]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][0]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][10]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][11]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][12]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][13]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][14]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][15]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][16]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][17]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][18]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][19]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][1]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][20]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][21]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][22]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][23]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][24]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][25]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][26]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][27]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][28]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][29]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][2]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][30]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][31]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][32]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][33]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][34]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][35]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][36]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][37]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][38]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][39]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][3]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][40]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][41]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][42]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][43]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][44]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][45]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][46]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][47]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][48]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][49]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][4]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][50]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][51]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][52]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][53]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][54]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][55]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][56]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][57]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][58]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][59]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][5]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][60]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][61]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][62]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][63]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][64]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][6]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][7]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][8]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[2][9]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][0]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][10]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][11]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][12]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][13]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][14]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][15]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][16]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][17]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][18]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][19]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][1]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][20]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][21]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][22]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][23]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][24]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][25]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][26]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][27]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][28]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][29]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][2]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][30]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][31]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][32]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][33]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][34]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][35]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][36]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][37]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][38]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][39]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][3]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][40]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][41]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][42]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][43]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][44]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][45]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][46]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][47]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][48]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][49]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][4]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][50]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][51]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][52]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][53]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][54]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][55]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][56]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][57]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][58]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][59]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][5]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][60]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][61]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][62]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][63]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][64]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][6]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][7]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][8]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[3][9]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][0]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][10]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][11]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][12]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][13]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][14]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][15]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][16]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][17]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][18]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][19]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][1]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][20]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][21]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][22]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][23]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][24]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][25]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][26]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][27]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][28]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][29]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][2]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][30]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][31]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][32]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][33]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][34]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][35]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][36]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][37]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][38]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][39]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][3]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][40]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][41]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][42]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][43]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][44]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][45]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][46]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][47]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][48]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][49]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][4]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][50]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][51]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][52]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][53]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][54]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][55]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][56]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][57]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][58]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][59]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][5]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][60]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][61]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][62]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][63]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][64]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][6]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][7]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][8]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[4][9]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][0]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][10]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][11]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][12]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][13]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][14]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][15]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][16]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][17]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][18]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][19]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][1]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][20]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][21]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][22]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][23]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][24]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][25]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][26]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][27]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][28]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][29]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][2]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][30]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][31]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][32]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][33]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][34]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][35]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][36]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][37]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][38]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][39]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][3]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][40]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][41]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][42]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][43]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][44]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][45]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][46]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][47]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][48]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][49]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][4]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][50]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][51]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][52]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][53]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][54]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][55]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][56]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][57]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][58]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][59]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][5]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][60]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][61]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][62]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][63]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][64]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][6]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][7]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][8]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[5][9]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][0]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][10]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][11]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][12]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][13]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][14]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][15]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][16]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][17]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][18]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][19]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][1]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][20]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][21]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][22]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][23]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][24]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][25]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][26]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][27]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][28]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][29]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][2]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][30]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][31]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][32]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][33]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][34]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][35]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][36]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][37]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][38]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][39]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][3]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][40]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][41]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][42]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][43]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][44]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][45]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][46]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][47]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][48]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][49]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][4]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][50]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][51]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][52]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][53]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][54]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][55]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][56]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][57]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][58]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][59]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][5]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][60]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][61]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][62]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][63]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][64]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][6]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][7]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][8]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[6][9]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][0]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][10]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][11]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][12]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][13]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][14]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][15]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][16]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][17]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][18]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][19]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][1]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][20]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][21]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][22]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][23]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][24]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][25]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][26]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][27]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][28]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][29]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][2]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][30]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][31]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][32]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][33]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][34]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][35]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][36]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][37]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][38]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][39]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][3]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][40]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][41]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][42]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][43]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][44]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][45]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][46]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][47]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][48]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][49]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][4]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][50]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][51]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][52]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][53]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][54]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][55]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][56]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][57]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][58]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][59]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][5]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][60]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][61]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][62]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][63]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][64]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][6]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][7]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][8]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.words[7][9]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.write_gray[0]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.write_gray[1]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.write_gray[2]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.write_gray[3]$_DFFE_PP_}]]\
    -to [get_clocks {scen_clk}]
set_false_path -hold\
    -from [list [get_cells {u_command_fifo.words[0][0]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][10]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][11]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][12]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][13]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][14]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][15]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][16]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][17]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][18]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][19]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][1]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][20]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][21]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][22]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][23]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][24]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][25]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][26]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][27]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][28]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][29]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][2]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][30]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][31]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][32]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][33]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][34]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][35]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][36]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][37]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][38]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][39]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][3]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][40]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][41]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][42]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][43]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][44]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][45]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][46]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][47]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][48]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][49]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][4]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][50]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][51]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][52]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][53]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][54]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][55]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][56]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][57]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][58]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][59]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][5]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][60]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][61]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][62]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][63]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][64]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][65]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][66]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][67]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][68]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][69]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][6]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][70]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][71]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][72]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][73]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][74]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][75]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][76]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][77]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][78]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][79]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][7]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][80]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][81]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][82]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][83]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][84]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][85]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][86]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][87]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][88]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][89]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][8]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][90]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][91]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][92]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][93]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][94]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][95]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][96]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][97]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[0][9]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][0]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][10]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][11]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][12]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][13]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][14]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][15]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][16]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][17]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][18]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][19]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][1]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][20]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][21]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][22]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][23]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][24]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][25]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][26]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][27]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][28]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][29]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][2]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][30]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][31]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][32]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][33]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][34]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][35]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][36]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][37]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][38]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][39]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][3]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][40]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][41]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][42]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][43]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][44]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][45]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][46]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][47]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][48]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][49]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][4]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][50]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][51]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][52]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][53]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][54]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][55]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][56]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][57]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][58]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][59]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][5]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][60]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][61]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][62]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][63]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][64]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][65]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][66]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][67]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][68]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][69]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][6]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][70]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][71]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][72]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][73]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][74]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][75]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][76]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][77]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][78]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][79]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][7]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][80]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][81]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][82]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][83]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][84]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][85]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][86]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][87]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][88]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][89]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][8]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][90]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][91]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][92]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][93]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][94]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][95]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][96]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][97]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[1][9]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][0]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][10]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][11]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][12]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][13]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][14]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][15]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][16]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][17]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][18]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][19]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][1]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][20]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][21]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][22]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][23]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][24]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][25]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][26]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][27]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][28]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][29]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][2]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][30]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][31]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][32]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][33]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][34]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][35]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][36]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][37]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][38]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][39]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][3]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][40]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][41]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][42]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][43]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][44]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][45]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][46]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][47]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][48]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][49]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][4]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][50]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][51]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][52]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][53]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][54]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][55]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][56]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][57]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][58]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][59]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][5]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][60]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][61]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][62]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][63]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][64]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][65]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][66]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][67]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][68]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][69]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][6]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][70]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][71]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][72]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][73]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][74]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][75]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][76]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][77]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][78]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][79]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][7]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][80]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][81]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][82]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][83]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][84]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][85]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][86]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][87]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][88]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][89]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][8]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][90]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][91]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][92]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][93]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][94]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][95]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][96]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][97]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[2][9]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][0]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][10]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][11]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][12]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][13]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][14]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][15]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][16]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][17]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][18]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][19]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][1]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][20]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][21]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][22]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][23]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][24]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][25]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][26]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][27]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][28]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][29]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][2]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][30]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][31]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][32]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][33]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][34]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][35]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][36]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][37]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][38]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][39]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][3]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][40]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][41]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][42]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][43]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][44]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][45]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][46]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][47]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][48]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][49]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][4]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][50]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][51]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][52]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][53]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][54]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][55]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][56]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][57]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][58]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][59]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][5]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][60]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][61]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][62]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][63]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][64]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][65]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][66]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][67]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][68]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][69]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][6]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][70]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][71]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][72]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][73]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][74]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][75]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][76]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][77]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][78]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][79]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][7]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][80]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][81]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][82]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][83]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][84]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][85]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][86]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][87]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][88]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][89]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][8]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][90]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][91]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][92]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][93]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][94]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][95]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][96]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][97]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[3][9]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][0]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][10]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][11]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][12]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][13]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][14]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][15]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][16]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][17]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][18]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][19]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][1]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][20]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][21]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][22]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][23]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][24]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][25]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][26]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][27]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][28]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][29]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][2]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][30]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][31]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][32]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][33]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][34]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][35]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][36]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][37]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][38]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][39]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][3]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][40]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][41]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][42]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][43]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][44]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][45]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][46]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][47]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][48]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][49]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][4]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][50]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][51]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][52]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][53]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][54]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][55]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][56]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][57]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][58]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][59]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][5]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][60]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][61]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][62]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][63]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][64]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][65]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][66]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][67]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][68]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][69]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][6]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][70]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][71]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][72]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][73]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][74]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][75]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][76]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][77]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][78]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][79]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][7]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][80]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][81]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][82]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][83]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][84]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][85]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][86]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][87]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][88]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][89]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][8]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][90]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][91]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][92]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][93]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][94]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][95]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][96]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][97]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[4][9]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][0]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][10]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][11]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][12]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][13]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][14]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][15]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][16]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][17]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][18]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][19]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][1]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][20]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][21]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][22]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][23]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][24]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][25]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][26]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][27]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][28]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][29]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][2]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][30]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][31]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][32]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][33]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][34]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][35]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][36]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][37]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][38]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][39]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][3]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][40]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][41]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][42]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][43]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][44]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][45]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][46]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][47]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][48]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][49]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][4]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][50]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][51]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][52]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][53]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][54]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][55]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][56]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][57]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][58]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][59]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][5]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][60]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][61]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][62]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][63]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][64]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][65]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][66]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][67]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][68]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][69]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][6]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][70]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][71]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][72]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][73]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][74]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][75]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][76]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][77]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][78]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][79]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][7]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][80]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][81]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][82]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][83]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][84]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][85]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][86]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][87]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][88]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][89]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][8]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][90]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][91]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][92]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][93]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][94]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][95]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][96]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][97]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[5][9]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][0]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][10]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][11]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][12]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][13]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][14]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][15]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][16]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][17]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][18]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][19]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][1]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][20]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][21]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][22]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][23]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][24]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][25]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][26]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][27]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][28]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][29]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][2]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][30]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][31]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][32]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][33]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][34]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][35]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][36]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][37]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][38]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][39]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][3]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][40]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][41]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][42]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][43]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][44]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][45]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][46]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][47]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][48]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][49]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][4]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][50]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][51]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][52]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][53]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][54]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][55]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][56]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][57]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][58]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][59]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][5]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][60]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][61]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][62]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][63]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][64]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][65]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][66]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][67]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][68]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][69]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][6]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][70]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][71]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][72]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][73]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][74]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][75]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][76]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][77]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][78]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][79]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][7]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][80]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][81]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][82]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][83]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][84]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][85]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][86]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][87]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][88]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][89]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][8]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][90]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][91]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][92]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][93]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][94]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][95]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][96]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][97]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[6][9]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][0]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][10]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][11]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][12]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][13]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][14]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][15]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][16]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][17]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][18]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][19]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][1]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][20]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][21]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][22]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][23]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][24]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][25]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][26]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][27]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][28]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][29]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][2]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][30]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][31]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][32]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][33]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][34]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][35]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][36]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][37]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][38]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][39]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][3]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][40]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][41]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][42]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][43]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][44]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][45]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][46]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][47]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][48]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][49]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][4]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][50]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][51]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][52]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][53]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][54]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][55]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][56]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][57]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][58]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][59]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][5]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][60]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][61]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][62]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][63]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][64]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][65]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][66]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][67]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][68]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][69]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][6]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][70]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][71]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][72]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][73]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][74]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][75]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][76]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][77]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][78]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][79]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][7]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][80]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][81]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][82]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][83]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][84]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][85]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][86]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][87]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][88]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][89]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][8]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][90]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][91]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][92]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][93]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][94]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][95]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][96]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][97]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.words[7][9]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.write_gray[0]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.write_gray[1]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.write_gray[2]$_DFFE_PP_}]\
           [get_cells {u_command_fifo.write_gray[3]$_DFFE_PP_}]\
           [get_cells {u_link_scen_control.scen_acknowledge$_DFFE_PP_}]\
           [get_cells {u_link_scen_control.scen_request$_DFFE_PP_}]\
           [get_cells {u_response_fifo.read_gray[0]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.read_gray[1]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.read_gray[2]$_DFFE_PP_}]\
           [get_cells {u_response_fifo.read_gray[3]$_DFFE_PP_}]]\
    -to [get_clocks {core_clk}]
set_false_path -hold\
    -from [list [get_ports {core_rst_n}]\
           [get_ports {scen_rst_n}]]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 5.0000 [get_ports {scen_rx_ready}]
set_load -pin_load 5.0000 [get_ports {scen_tx_last}]
set_load -pin_load 5.0000 [get_ports {scen_tx_valid}]
set_load -pin_load 5.0000 [get_ports {beam_out[223]}]
set_load -pin_load 5.0000 [get_ports {beam_out[222]}]
set_load -pin_load 5.0000 [get_ports {beam_out[221]}]
set_load -pin_load 5.0000 [get_ports {beam_out[220]}]
set_load -pin_load 5.0000 [get_ports {beam_out[219]}]
set_load -pin_load 5.0000 [get_ports {beam_out[218]}]
set_load -pin_load 5.0000 [get_ports {beam_out[217]}]
set_load -pin_load 5.0000 [get_ports {beam_out[216]}]
set_load -pin_load 5.0000 [get_ports {beam_out[215]}]
set_load -pin_load 5.0000 [get_ports {beam_out[214]}]
set_load -pin_load 5.0000 [get_ports {beam_out[213]}]
set_load -pin_load 5.0000 [get_ports {beam_out[212]}]
set_load -pin_load 5.0000 [get_ports {beam_out[211]}]
set_load -pin_load 5.0000 [get_ports {beam_out[210]}]
set_load -pin_load 5.0000 [get_ports {beam_out[209]}]
set_load -pin_load 5.0000 [get_ports {beam_out[208]}]
set_load -pin_load 5.0000 [get_ports {beam_out[207]}]
set_load -pin_load 5.0000 [get_ports {beam_out[206]}]
set_load -pin_load 5.0000 [get_ports {beam_out[205]}]
set_load -pin_load 5.0000 [get_ports {beam_out[204]}]
set_load -pin_load 5.0000 [get_ports {beam_out[203]}]
set_load -pin_load 5.0000 [get_ports {beam_out[202]}]
set_load -pin_load 5.0000 [get_ports {beam_out[201]}]
set_load -pin_load 5.0000 [get_ports {beam_out[200]}]
set_load -pin_load 5.0000 [get_ports {beam_out[199]}]
set_load -pin_load 5.0000 [get_ports {beam_out[198]}]
set_load -pin_load 5.0000 [get_ports {beam_out[197]}]
set_load -pin_load 5.0000 [get_ports {beam_out[196]}]
set_load -pin_load 5.0000 [get_ports {beam_out[195]}]
set_load -pin_load 5.0000 [get_ports {beam_out[194]}]
set_load -pin_load 5.0000 [get_ports {beam_out[193]}]
set_load -pin_load 5.0000 [get_ports {beam_out[192]}]
set_load -pin_load 5.0000 [get_ports {beam_out[191]}]
set_load -pin_load 5.0000 [get_ports {beam_out[190]}]
set_load -pin_load 5.0000 [get_ports {beam_out[189]}]
set_load -pin_load 5.0000 [get_ports {beam_out[188]}]
set_load -pin_load 5.0000 [get_ports {beam_out[187]}]
set_load -pin_load 5.0000 [get_ports {beam_out[186]}]
set_load -pin_load 5.0000 [get_ports {beam_out[185]}]
set_load -pin_load 5.0000 [get_ports {beam_out[184]}]
set_load -pin_load 5.0000 [get_ports {beam_out[183]}]
set_load -pin_load 5.0000 [get_ports {beam_out[182]}]
set_load -pin_load 5.0000 [get_ports {beam_out[181]}]
set_load -pin_load 5.0000 [get_ports {beam_out[180]}]
set_load -pin_load 5.0000 [get_ports {beam_out[179]}]
set_load -pin_load 5.0000 [get_ports {beam_out[178]}]
set_load -pin_load 5.0000 [get_ports {beam_out[177]}]
set_load -pin_load 5.0000 [get_ports {beam_out[176]}]
set_load -pin_load 5.0000 [get_ports {beam_out[175]}]
set_load -pin_load 5.0000 [get_ports {beam_out[174]}]
set_load -pin_load 5.0000 [get_ports {beam_out[173]}]
set_load -pin_load 5.0000 [get_ports {beam_out[172]}]
set_load -pin_load 5.0000 [get_ports {beam_out[171]}]
set_load -pin_load 5.0000 [get_ports {beam_out[170]}]
set_load -pin_load 5.0000 [get_ports {beam_out[169]}]
set_load -pin_load 5.0000 [get_ports {beam_out[168]}]
set_load -pin_load 5.0000 [get_ports {beam_out[167]}]
set_load -pin_load 5.0000 [get_ports {beam_out[166]}]
set_load -pin_load 5.0000 [get_ports {beam_out[165]}]
set_load -pin_load 5.0000 [get_ports {beam_out[164]}]
set_load -pin_load 5.0000 [get_ports {beam_out[163]}]
set_load -pin_load 5.0000 [get_ports {beam_out[162]}]
set_load -pin_load 5.0000 [get_ports {beam_out[161]}]
set_load -pin_load 5.0000 [get_ports {beam_out[160]}]
set_load -pin_load 5.0000 [get_ports {beam_out[159]}]
set_load -pin_load 5.0000 [get_ports {beam_out[158]}]
set_load -pin_load 5.0000 [get_ports {beam_out[157]}]
set_load -pin_load 5.0000 [get_ports {beam_out[156]}]
set_load -pin_load 5.0000 [get_ports {beam_out[155]}]
set_load -pin_load 5.0000 [get_ports {beam_out[154]}]
set_load -pin_load 5.0000 [get_ports {beam_out[153]}]
set_load -pin_load 5.0000 [get_ports {beam_out[152]}]
set_load -pin_load 5.0000 [get_ports {beam_out[151]}]
set_load -pin_load 5.0000 [get_ports {beam_out[150]}]
set_load -pin_load 5.0000 [get_ports {beam_out[149]}]
set_load -pin_load 5.0000 [get_ports {beam_out[148]}]
set_load -pin_load 5.0000 [get_ports {beam_out[147]}]
set_load -pin_load 5.0000 [get_ports {beam_out[146]}]
set_load -pin_load 5.0000 [get_ports {beam_out[145]}]
set_load -pin_load 5.0000 [get_ports {beam_out[144]}]
set_load -pin_load 5.0000 [get_ports {beam_out[143]}]
set_load -pin_load 5.0000 [get_ports {beam_out[142]}]
set_load -pin_load 5.0000 [get_ports {beam_out[141]}]
set_load -pin_load 5.0000 [get_ports {beam_out[140]}]
set_load -pin_load 5.0000 [get_ports {beam_out[139]}]
set_load -pin_load 5.0000 [get_ports {beam_out[138]}]
set_load -pin_load 5.0000 [get_ports {beam_out[137]}]
set_load -pin_load 5.0000 [get_ports {beam_out[136]}]
set_load -pin_load 5.0000 [get_ports {beam_out[135]}]
set_load -pin_load 5.0000 [get_ports {beam_out[134]}]
set_load -pin_load 5.0000 [get_ports {beam_out[133]}]
set_load -pin_load 5.0000 [get_ports {beam_out[132]}]
set_load -pin_load 5.0000 [get_ports {beam_out[131]}]
set_load -pin_load 5.0000 [get_ports {beam_out[130]}]
set_load -pin_load 5.0000 [get_ports {beam_out[129]}]
set_load -pin_load 5.0000 [get_ports {beam_out[128]}]
set_load -pin_load 5.0000 [get_ports {beam_out[127]}]
set_load -pin_load 5.0000 [get_ports {beam_out[126]}]
set_load -pin_load 5.0000 [get_ports {beam_out[125]}]
set_load -pin_load 5.0000 [get_ports {beam_out[124]}]
set_load -pin_load 5.0000 [get_ports {beam_out[123]}]
set_load -pin_load 5.0000 [get_ports {beam_out[122]}]
set_load -pin_load 5.0000 [get_ports {beam_out[121]}]
set_load -pin_load 5.0000 [get_ports {beam_out[120]}]
set_load -pin_load 5.0000 [get_ports {beam_out[119]}]
set_load -pin_load 5.0000 [get_ports {beam_out[118]}]
set_load -pin_load 5.0000 [get_ports {beam_out[117]}]
set_load -pin_load 5.0000 [get_ports {beam_out[116]}]
set_load -pin_load 5.0000 [get_ports {beam_out[115]}]
set_load -pin_load 5.0000 [get_ports {beam_out[114]}]
set_load -pin_load 5.0000 [get_ports {beam_out[113]}]
set_load -pin_load 5.0000 [get_ports {beam_out[112]}]
set_load -pin_load 5.0000 [get_ports {beam_out[111]}]
set_load -pin_load 5.0000 [get_ports {beam_out[110]}]
set_load -pin_load 5.0000 [get_ports {beam_out[109]}]
set_load -pin_load 5.0000 [get_ports {beam_out[108]}]
set_load -pin_load 5.0000 [get_ports {beam_out[107]}]
set_load -pin_load 5.0000 [get_ports {beam_out[106]}]
set_load -pin_load 5.0000 [get_ports {beam_out[105]}]
set_load -pin_load 5.0000 [get_ports {beam_out[104]}]
set_load -pin_load 5.0000 [get_ports {beam_out[103]}]
set_load -pin_load 5.0000 [get_ports {beam_out[102]}]
set_load -pin_load 5.0000 [get_ports {beam_out[101]}]
set_load -pin_load 5.0000 [get_ports {beam_out[100]}]
set_load -pin_load 5.0000 [get_ports {beam_out[99]}]
set_load -pin_load 5.0000 [get_ports {beam_out[98]}]
set_load -pin_load 5.0000 [get_ports {beam_out[97]}]
set_load -pin_load 5.0000 [get_ports {beam_out[96]}]
set_load -pin_load 5.0000 [get_ports {beam_out[95]}]
set_load -pin_load 5.0000 [get_ports {beam_out[94]}]
set_load -pin_load 5.0000 [get_ports {beam_out[93]}]
set_load -pin_load 5.0000 [get_ports {beam_out[92]}]
set_load -pin_load 5.0000 [get_ports {beam_out[91]}]
set_load -pin_load 5.0000 [get_ports {beam_out[90]}]
set_load -pin_load 5.0000 [get_ports {beam_out[89]}]
set_load -pin_load 5.0000 [get_ports {beam_out[88]}]
set_load -pin_load 5.0000 [get_ports {beam_out[87]}]
set_load -pin_load 5.0000 [get_ports {beam_out[86]}]
set_load -pin_load 5.0000 [get_ports {beam_out[85]}]
set_load -pin_load 5.0000 [get_ports {beam_out[84]}]
set_load -pin_load 5.0000 [get_ports {beam_out[83]}]
set_load -pin_load 5.0000 [get_ports {beam_out[82]}]
set_load -pin_load 5.0000 [get_ports {beam_out[81]}]
set_load -pin_load 5.0000 [get_ports {beam_out[80]}]
set_load -pin_load 5.0000 [get_ports {beam_out[79]}]
set_load -pin_load 5.0000 [get_ports {beam_out[78]}]
set_load -pin_load 5.0000 [get_ports {beam_out[77]}]
set_load -pin_load 5.0000 [get_ports {beam_out[76]}]
set_load -pin_load 5.0000 [get_ports {beam_out[75]}]
set_load -pin_load 5.0000 [get_ports {beam_out[74]}]
set_load -pin_load 5.0000 [get_ports {beam_out[73]}]
set_load -pin_load 5.0000 [get_ports {beam_out[72]}]
set_load -pin_load 5.0000 [get_ports {beam_out[71]}]
set_load -pin_load 5.0000 [get_ports {beam_out[70]}]
set_load -pin_load 5.0000 [get_ports {beam_out[69]}]
set_load -pin_load 5.0000 [get_ports {beam_out[68]}]
set_load -pin_load 5.0000 [get_ports {beam_out[67]}]
set_load -pin_load 5.0000 [get_ports {beam_out[66]}]
set_load -pin_load 5.0000 [get_ports {beam_out[65]}]
set_load -pin_load 5.0000 [get_ports {beam_out[64]}]
set_load -pin_load 5.0000 [get_ports {beam_out[63]}]
set_load -pin_load 5.0000 [get_ports {beam_out[62]}]
set_load -pin_load 5.0000 [get_ports {beam_out[61]}]
set_load -pin_load 5.0000 [get_ports {beam_out[60]}]
set_load -pin_load 5.0000 [get_ports {beam_out[59]}]
set_load -pin_load 5.0000 [get_ports {beam_out[58]}]
set_load -pin_load 5.0000 [get_ports {beam_out[57]}]
set_load -pin_load 5.0000 [get_ports {beam_out[56]}]
set_load -pin_load 5.0000 [get_ports {beam_out[55]}]
set_load -pin_load 5.0000 [get_ports {beam_out[54]}]
set_load -pin_load 5.0000 [get_ports {beam_out[53]}]
set_load -pin_load 5.0000 [get_ports {beam_out[52]}]
set_load -pin_load 5.0000 [get_ports {beam_out[51]}]
set_load -pin_load 5.0000 [get_ports {beam_out[50]}]
set_load -pin_load 5.0000 [get_ports {beam_out[49]}]
set_load -pin_load 5.0000 [get_ports {beam_out[48]}]
set_load -pin_load 5.0000 [get_ports {beam_out[47]}]
set_load -pin_load 5.0000 [get_ports {beam_out[46]}]
set_load -pin_load 5.0000 [get_ports {beam_out[45]}]
set_load -pin_load 5.0000 [get_ports {beam_out[44]}]
set_load -pin_load 5.0000 [get_ports {beam_out[43]}]
set_load -pin_load 5.0000 [get_ports {beam_out[42]}]
set_load -pin_load 5.0000 [get_ports {beam_out[41]}]
set_load -pin_load 5.0000 [get_ports {beam_out[40]}]
set_load -pin_load 5.0000 [get_ports {beam_out[39]}]
set_load -pin_load 5.0000 [get_ports {beam_out[38]}]
set_load -pin_load 5.0000 [get_ports {beam_out[37]}]
set_load -pin_load 5.0000 [get_ports {beam_out[36]}]
set_load -pin_load 5.0000 [get_ports {beam_out[35]}]
set_load -pin_load 5.0000 [get_ports {beam_out[34]}]
set_load -pin_load 5.0000 [get_ports {beam_out[33]}]
set_load -pin_load 5.0000 [get_ports {beam_out[32]}]
set_load -pin_load 5.0000 [get_ports {beam_out[31]}]
set_load -pin_load 5.0000 [get_ports {beam_out[30]}]
set_load -pin_load 5.0000 [get_ports {beam_out[29]}]
set_load -pin_load 5.0000 [get_ports {beam_out[28]}]
set_load -pin_load 5.0000 [get_ports {beam_out[27]}]
set_load -pin_load 5.0000 [get_ports {beam_out[26]}]
set_load -pin_load 5.0000 [get_ports {beam_out[25]}]
set_load -pin_load 5.0000 [get_ports {beam_out[24]}]
set_load -pin_load 5.0000 [get_ports {beam_out[23]}]
set_load -pin_load 5.0000 [get_ports {beam_out[22]}]
set_load -pin_load 5.0000 [get_ports {beam_out[21]}]
set_load -pin_load 5.0000 [get_ports {beam_out[20]}]
set_load -pin_load 5.0000 [get_ports {beam_out[19]}]
set_load -pin_load 5.0000 [get_ports {beam_out[18]}]
set_load -pin_load 5.0000 [get_ports {beam_out[17]}]
set_load -pin_load 5.0000 [get_ports {beam_out[16]}]
set_load -pin_load 5.0000 [get_ports {beam_out[15]}]
set_load -pin_load 5.0000 [get_ports {beam_out[14]}]
set_load -pin_load 5.0000 [get_ports {beam_out[13]}]
set_load -pin_load 5.0000 [get_ports {beam_out[12]}]
set_load -pin_load 5.0000 [get_ports {beam_out[11]}]
set_load -pin_load 5.0000 [get_ports {beam_out[10]}]
set_load -pin_load 5.0000 [get_ports {beam_out[9]}]
set_load -pin_load 5.0000 [get_ports {beam_out[8]}]
set_load -pin_load 5.0000 [get_ports {beam_out[7]}]
set_load -pin_load 5.0000 [get_ports {beam_out[6]}]
set_load -pin_load 5.0000 [get_ports {beam_out[5]}]
set_load -pin_load 5.0000 [get_ports {beam_out[4]}]
set_load -pin_load 5.0000 [get_ports {beam_out[3]}]
set_load -pin_load 5.0000 [get_ports {beam_out[2]}]
set_load -pin_load 5.0000 [get_ports {beam_out[1]}]
set_load -pin_load 5.0000 [get_ports {beam_out[0]}]
set_load -pin_load 5.0000 [get_ports {scan_out[3]}]
set_load -pin_load 5.0000 [get_ports {scan_out[2]}]
set_load -pin_load 5.0000 [get_ports {scan_out[1]}]
set_load -pin_load 5.0000 [get_ports {scan_out[0]}]
set_load -pin_load 5.0000 [get_ports {scen_tx_data[31]}]
set_load -pin_load 5.0000 [get_ports {scen_tx_data[30]}]
set_load -pin_load 5.0000 [get_ports {scen_tx_data[29]}]
set_load -pin_load 5.0000 [get_ports {scen_tx_data[28]}]
set_load -pin_load 5.0000 [get_ports {scen_tx_data[27]}]
set_load -pin_load 5.0000 [get_ports {scen_tx_data[26]}]
set_load -pin_load 5.0000 [get_ports {scen_tx_data[25]}]
set_load -pin_load 5.0000 [get_ports {scen_tx_data[24]}]
set_load -pin_load 5.0000 [get_ports {scen_tx_data[23]}]
set_load -pin_load 5.0000 [get_ports {scen_tx_data[22]}]
set_load -pin_load 5.0000 [get_ports {scen_tx_data[21]}]
set_load -pin_load 5.0000 [get_ports {scen_tx_data[20]}]
set_load -pin_load 5.0000 [get_ports {scen_tx_data[19]}]
set_load -pin_load 5.0000 [get_ports {scen_tx_data[18]}]
set_load -pin_load 5.0000 [get_ports {scen_tx_data[17]}]
set_load -pin_load 5.0000 [get_ports {scen_tx_data[16]}]
set_load -pin_load 5.0000 [get_ports {scen_tx_data[15]}]
set_load -pin_load 5.0000 [get_ports {scen_tx_data[14]}]
set_load -pin_load 5.0000 [get_ports {scen_tx_data[13]}]
set_load -pin_load 5.0000 [get_ports {scen_tx_data[12]}]
set_load -pin_load 5.0000 [get_ports {scen_tx_data[11]}]
set_load -pin_load 5.0000 [get_ports {scen_tx_data[10]}]
set_load -pin_load 5.0000 [get_ports {scen_tx_data[9]}]
set_load -pin_load 5.0000 [get_ports {scen_tx_data[8]}]
set_load -pin_load 5.0000 [get_ports {scen_tx_data[7]}]
set_load -pin_load 5.0000 [get_ports {scen_tx_data[6]}]
set_load -pin_load 5.0000 [get_ports {scen_tx_data[5]}]
set_load -pin_load 5.0000 [get_ports {scen_tx_data[4]}]
set_load -pin_load 5.0000 [get_ports {scen_tx_data[3]}]
set_load -pin_load 5.0000 [get_ports {scen_tx_data[2]}]
set_load -pin_load 5.0000 [get_ports {scen_tx_data[1]}]
set_load -pin_load 5.0000 [get_ports {scen_tx_data[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_rst_n}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ref_valid}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_en}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scen_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scen_rst_n}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scen_rx_last}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scen_rx_valid}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scen_tx_ready}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ref_i[11]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ref_i[10]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ref_i[9]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ref_i[8]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ref_i[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ref_i[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ref_i[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ref_i[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ref_i[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ref_i[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ref_i[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ref_i[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ref_q[11]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ref_q[10]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ref_q[9]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ref_q[8]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ref_q[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ref_q[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ref_q[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ref_q[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ref_q[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ref_q[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ref_q[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ref_q[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scen_rx_data[31]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scen_rx_data[30]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scen_rx_data[29]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scen_rx_data[28]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scen_rx_data[27]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scen_rx_data[26]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scen_rx_data[25]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scen_rx_data[24]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scen_rx_data[23]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scen_rx_data[22]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scen_rx_data[21]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scen_rx_data[20]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scen_rx_data[19]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scen_rx_data[18]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scen_rx_data[17]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scen_rx_data[16]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scen_rx_data[15]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scen_rx_data[14]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scen_rx_data[13]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scen_rx_data[12]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scen_rx_data[11]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scen_rx_data[10]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scen_rx_data[9]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scen_rx_data[8]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scen_rx_data[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scen_rx_data[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scen_rx_data[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scen_rx_data[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scen_rx_data[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scen_rx_data[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scen_rx_data[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scen_rx_data[0]}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
###############################################################################
# Design Rules
###############################################################################
