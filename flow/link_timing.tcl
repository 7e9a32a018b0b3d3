set results $::env(RESULTS_DIR)
set_thread_count $::env(NUM_CORES)

# one corner in this session, on the parasitics extracted for its view
source flow/read_corners.tcl
read_db $results/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(LINK_SPEF)
set corner $::env(CORNERS)

# worst setup and hold at the registers of each link unit
foreach unit {u_link_core_control u_link_scen_control u_link_receiver u_link_transmitter u_command_fifo u_response_fifo} {
  set endpoints {}
  foreach pin [all_registers -data_pins] {
    if {[string match "$unit.*" [get_full_name $pin]]} {
      lappend endpoints $pin
    }
  }
  if {![llength $endpoints]} {
    error "link_timing: no register under $unit"
  }
  foreach {check label} {max setup min hold} {
    foreach path [find_timing_paths -path_delay $check -to $endpoints -group_path_count 1] {
      puts [format "link_timing: %s %s %s: %.1f ps, %s to %s" $corner $label $unit \
        [expr {[get_property $path slack] * 1.0}] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
}
