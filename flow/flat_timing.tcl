set results $::env(RESULTS_DIR)
set mode $::env(MODE)
set corner $::env(FLAT_CORNER)
set_thread_count $::env(NUM_CORES)

# both levels' routed netlists, the partitions as modules rather than timing models
foreach lib $::env(FLAT_LIB_FILES) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
read_verilog $results/6_final.v
link_design $::env(DESIGN_NAME)

# each partition instance gets its own level's parasitics of this corner
set partitions 0
foreach {module spef} $::env(FLAT_SPEF_FILES) {
  foreach inst [get_cells -filter "ref_name == $module"] {
    read_spef -path [get_full_name $inst] $spef
    incr partitions
  }
}
if {!$partitions} {
  error "flat_timing: no instance of [dict keys $::env(FLAT_SPEF_FILES)]"
}
read_spef $results/6_final.spef

# The partitions' SRAMs have a typical view only, so here, as in the
# partition's own constraints, they take twice the derate.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# port loads from the constraints are only timed right once the top's parasitics are read again
read_spef $results/6_final.spef

# slack
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# clock skew and insertion delay over both levels
report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3
report_clock_latency -digits 3

# clock arrival at the registers of the top and of each partition
set clock_levels [dict create]
foreach clock [all_clocks] {
  set levels [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    set level [expr {[regexp -all / $name] > 1 ? [lindex [split $name /] 0] : "top"}]
    dict lappend levels $level [get_property $pin arrival_max_rise]
  }
  dict for {level arrivals} $levels {
    set arrivals [lsort -real $arrivals]
    set sum 0.0
    foreach arrival $arrivals {
      set sum [expr {$sum + $arrival}]
    }
    puts [format "flat_timing: %s at %d registers of %s, arrival %.1f to %.1f, mean %.1f (ps)" [get_name $clock] \
      [llength $arrivals] $level [lindex $arrivals 0] [lindex $arrivals end] [expr {$sum / [llength $arrivals]}]]
  }
  dict set clock_levels [get_name $clock] $levels
}

# Insertion delay is the late arrival at the register clock pins, as the clocks
# have no source latency, and skew is its spread over the group.
dict for {clock levels} $clock_levels {
  set top [expr {[dict exists $levels top] ? [dict get $levels top] : {}}]
  set below {}
  dict for {level arrivals} $levels {
    if {$level ne "top"} {
      lappend below {*}$arrivals
    }
  }
  set groups [list top $top partitions $below]
  if {[llength $top] && [llength $below]} {
    lappend groups both [concat $top $below]
  }
  foreach {group arrivals} $groups {
    if {![llength $arrivals]} {
      continue
    }
    set arrivals [lsort -real $arrivals]
    set sum 0.0
    foreach arrival $arrivals {
      set sum [expr {$sum + $arrival}]
    }
    set low [lindex $arrivals 0]
    set high [lindex $arrivals end]
    puts [format "flat_clock: %s %s %s %s, %d registers, insertion delay %.1f to %.1f, mean %.1f, skew %.1f (ps)" \
      $mode $corner $clock $group [llength $arrivals] $low $high [expr {$sum / [llength $arrivals]}] [expr {$high - $low}]]
  }
}

# worst paths into and out of the partitions
set inputs {}
set outputs {}
foreach {module spef} $::env(FLAT_SPEF_FILES) {
  foreach inst [get_cells -filter "ref_name == $module"] {
    lappend inputs {*}[get_pins -of_objects $inst -filter "direction == input"]
    lappend outputs {*}[get_pins -of_objects $inst -filter "direction == output"]
  }
}
foreach {label pins} [list into $inputs "out of" $outputs] {
  set slacks {}
  foreach delay {max min} {
    set path [find_timing_paths -through $pins -path_delay $delay -group_path_count 1]
    lappend slacks [expr {[llength $path] ? [format %.3f [get_property [lindex $path 0] slack]] : "none"}]
  }
  puts "flat_timing: paths $label the partitions, setup [lindex $slacks 0] hold [lindex $slacks 1] (ps)"
}

set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
puts [format "flat_timing: %s %s setup WNS %.3f TNS %.3f hold WNS %.3f TNS %.3f (ps), %d partitions" \
  $mode $corner $setup_slack $setup_tns $hold_slack $hold_tns $partitions]
if {$setup_slack < 0 || $hold_slack < 0} {
  error "flat_timing: $mode $corner has negative slack"
}
