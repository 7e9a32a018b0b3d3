set results $::env(RESULTS_DIR)
set_thread_count $::env(NUM_CORES)

# one corner in this session, on the parasitics extracted for its view
source flow/read_corners.tcl
read_db $results/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(LATENCY_SPEF)
set corner $::env(CORNERS)

proc latency_line {label pins} {
  foreach {property name} {arrival_min_rise early arrival_max_rise late} {
    set values {}
    foreach pin $pins {
      lappend values [get_property $pin $property]
    }
    set values [lsort -real $values]
    puts [format "clock_latency: %s %s %s %d pins, min %.1f median %.1f max %.1f ps" $::corner $label $name \
      [llength $values] [lindex $values 0] [lindex $values [expr {[llength $values] / 2}]] [lindex $values end]]
  }
}

# registers, then each memory's clock pin and the gate or buffer that drives it
set registers {}
set memories {}
foreach clock [all_registers -edge_triggered -clock_pins] {
  set inst [[sta::sta_to_db_pin $clock] getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend memories $clock
  } elseif {![string match ICG* [$master getName]]} {
    lappend registers $clock
  }
}
latency_line registers $registers

# registers on a clock offset of their own, where the level has them
if {[info exists ::env(REFERENCE_CAPTURE)]} {
  set capture {}
  foreach clock $registers {
    if {[regexp $::env(REFERENCE_CAPTURE) [get_full_name [get_cells -of_objects $clock]]]} {
      lappend capture $clock
    }
  }
  latency_line "capture registers" $capture
}
foreach pin $memories {
  latency_line [get_full_name $pin] [list $pin]
}
foreach gate [get_cells -quiet *u_clock_gate.u_icg] {
  latency_line [get_full_name $gate]/CLK [get_pins [get_full_name $gate]/CLK]
}

# enable paths of the memories' and the command word's clock gates
foreach gate [get_cells -quiet {*u_clock_gate.u_icg u_command_gate.u_icg}] {
  foreach {kind property} {setup slack_max hold slack_min} {
    puts [format "clock_gate_enable: %s %s %s slack %.1f ps" $::corner [get_full_name $gate]/ENA $kind \
      [get_property [get_pins [get_full_name $gate]/ENA] $property]]
  }
}
