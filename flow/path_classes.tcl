set results $::env(RESULTS_DIR)
set_thread_count $::env(NUM_CORES)

# worst slack of each class of path at one stage, for the closure record
source flow/read_corners.tcl
read_db $results/$::env(CLASS_STAGE).odb
set ::clock_tree_built [expr {$::env(CLASS_STAGE) ni {3_place}}]
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
if {$::env(CLASS_STAGE) eq "3_place"} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}

proc pins_matching {pins pattern} {
  set found {}
  foreach pin $pins {
    if {[string match $pattern [get_full_name $pin]]} {
      lappend found $pin
    }
  }
  return $found
}

proc report_class {label corner check options} {
  set paths [find_timing_paths -path_delay $check -corner $corner -group_path_count 1 -sort_by_slack {*}$options]
  if {![llength $paths]} {
    error "path_classes: no path in class $label"
  }
  set path [lindex $paths 0]
  puts [format "path_classes: %s %s %s: %.1f ps, %s to %s" $::env(CLASS_STAGE) $label $corner \
    [expr {[get_property $path slack] * 1.0}] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

set registers [all_registers -data_pins]
set flops [all_registers]
set inputs [all_inputs -no_clocks]
if {[get_ports -quiet ref_valid] ne ""} {
  set captures [get_cells u_tracker.u_ref_capture.sample_*]
  set tracker {}
  foreach cell $flops {
    set name [get_full_name $cell]
    if {[string match u_tracker.* $name] && ![string match u_tracker.u_ref_capture.sample_* $name]} {
      lappend tracker $cell
    }
  }
  report_class "reference input, first stage" slow max [list -from [get_ports {ref_valid ref_i[*] ref_q[*]}]]
  report_class "reference input, second stage" slow max [list -from $captures]
  report_class "beam outputs" slow max [list -to [get_ports beam_out*]]
  report_class "into the partitions" slow max [list -from $flops -to [get_pins g_beam*/* -filter "direction == input"]]
  report_class "out of the partitions" slow max [list -from [get_pins g_beam*/* -filter "direction == output"] -to $flops]
  report_class "tracker loop" slow max [list -from $tracker -to $tracker]
  report_class "link and executor" slow max [list -to [concat [pins_matching $registers u_*link*] [pins_matching $registers u_executor*]]]
} else {
  report_class "partition inputs" slow max [list -from $inputs]
  report_class "partition outputs" slow max [list -to [all_outputs]]
  report_class "lane phase adds" slow max [list -to [concat [pins_matching $registers g_lane*.u_lane.phase*] \
    [pins_matching $registers g_lane*.u_lane.theta*]]]
  report_class "SRAM pins" slow max [list -to [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "direction == input"]]
  report_class "from the SRAMs" slow max [list -from [get_cells -filter "ref_name =~ fakeram*"]]
}
report_class "every path" slow max {}
report_class "every path" fast min {}
