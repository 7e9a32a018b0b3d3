set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports
set_thread_count $::env(NUM_CORES)

source flow/read_corners.tcl
read_db $::env(ECO_START_DB)
source $::env(LAYOUT_TOOL_SETUP)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_LAYER_ADJUSTMENT)

# the changed cone: eco_removed, eco_added and eco_reconnected
source $::env(ECO_CONE_TCL)

set db [ord::get_db]
set block [ord::get_db_block]
set start_cells [llength [$block getInsts]]
set touched {}

global_route -start_incremental

# a net of the routed design for each reference of the patch
proc eco_net {reference} {
  global block db touched
  lassign $reference kind name pin alternatives
  switch $kind {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    tie {
      set master [expr {$name ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
      set inst_name [expr {$name ? "eco_tie_high" : "eco_tie_low"}]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [odb::dbInst_create $block [$db findMaster $master] $inst_name]
        set net [odb::dbNet_create $block ${inst_name}_net]
        [$inst findITerm [expr {$name ? "H" : "L"}]] connect $net
      }
      return [[$inst findITerm [expr {$name ? "H" : "L"}]] getNet]
    }
    port {
      # past the port's buffer, where the logic reads the port
      set net [[$block findBTerm $name] getNet]
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [string match BUF* [[[$load getInst] getMaster] getName]]} {
          foreach output [[$load getInst] getITerms] {
            if {[$output isOutputSignal]} {
              return [$output getNet]
            }
          }
        }
      }
      return $net
    }
    pin {
      foreach candidate [linsert $alternatives 0 [list $name $pin]] {
        set inst [$block findInst [lindex $candidate 0]]
        if {$inst ne "NULL"} {
          set net [[$inst findITerm [lindex $candidate 1]] getNet]
          if {$net ne "NULL"} {
            dict set touched [$net getName] 1
            return $net
          }
        }
      }
      error "eco: no net in the layout for $reference"
    }
  }
}

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  return [$net getName]
}

# gates of the old cone
set removed {}
foreach name $eco_removed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: $name of the old cone is not in the routed design"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
  lappend removed $name
  odb::dbInst_destroy $inst
}

# gates of the new cone, placed later
set added {}
foreach cell $eco_added {
  lassign $cell name master connections
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach connection $connections {
    lassign $connection pin reference
    set net [eco_net $reference]
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] 1
  }
  lappend added $inst
}
foreach name {eco_tie_low eco_tie_high} {
  if {[$block findInst $name] ne "NULL"} {
    lappend added [$block findInst $name]
  }
}

# register pins that the new cone drives
foreach reconnection $eco_reconnected {
  lassign $reconnection name pin reference
  set iterm [[$block findInst $name] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    dict set touched [[$iterm getNet] getName] 1
  }
  $iterm disconnect
  $iterm connect [eco_net $reference]
}

# Repair buffers and cloned gates that served only the old cone have no load
# now. They are removed, the nets that fed them are checked in turn, and nets
# left with no pin are deleted.
proc has_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      return 1
    }
  }
  return 0
}
set swept {}
set queue [dict keys $touched]
while {[llength $queue]} {
  set queue [lassign $queue name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [has_load $net]} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$iterm isOutputSignal] || [$master isBlock] || [$master isSequential]} continue
    if {[lsearch -exact $added $inst] >= 0} continue
    foreach input [$inst getITerms] {
      if {[$input getNet] ne "NULL" && ![[$input getNet] isSpecial]} {
        lappend queue [[$input getNet] getName]
        dict set touched [[$input getNet] getName] 1
      }
    }
    lappend swept [$inst getName]
    odb::dbInst_destroy $inst
  }
}
set nets_deleted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    dict unset touched $name
    odb::dbNet_destroy $net
    incr nets_deleted
  }
}

# each new gate starts at the centre of the placed pins it connects to, or of
# the whole cone, and legalisation then moves only the new gates
set sum_x 0
set sum_y 0
set count 0
set centres {}
foreach inst $added {
  set x 0
  set y 0
  set pins 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {[lsearch -exact $added $other_inst] >= 0} continue
      lassign [$other_inst getLocation] ox oy
      incr x $ox
      incr y $oy
      incr pins
    }
  }
  if {$pins} {
    dict set centres [$inst getName] [list [expr {$x / $pins}] [expr {$y / $pins}]]
    incr sum_x [expr {$x / $pins}]
    incr sum_y [expr {$y / $pins}]
    incr count
  }
}
foreach inst $added {
  if {[dict exists $centres [$inst getName]]} {
    lassign [dict get $centres [$inst getName]] x y
  } else {
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose

# wires off every net that gained or lost a pin
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set rerouted [dict size $touched]
puts "eco: [llength $removed] gates of the old cone and [llength $swept] unloaded buffers or gates removed, [llength $added] gates added, [llength $eco_reconnected] register pins connected again, $rerouted nets to route, $nets_deleted nets deleted"
puts "eco: cells [expr {$start_cells}] before, [llength [$block getInsts]] after"
puts "eco: swept [lsort $swept]"

global_route -end_incremental -congestion_report_file $reports/congestion_eco_patch.rpt
set route_options [list -output_drc $reports/5_2_eco_patch_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_options
check_placement -verbose

write_db $results/5_2_route.odb
write_def $results/5_2_route.def
write_verilog $results/5_2_route.v
