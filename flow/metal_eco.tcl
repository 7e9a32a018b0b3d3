set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports
set_thread_count $::env(NUM_CORES)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(METAL_ECO_START)
set block [ord::get_db_block]

# the patch: spare pins onto the cone's nets, and the touched nets' wires gone
source $results/metal_eco.tcl
foreach name $eco_new_nets {
  odb::dbNet_create $block $name
}
foreach connection $eco_connections {
  lassign $connection instance pin name
  set iterm [[$block findInst $instance] findITerm $pin]
  $iterm disconnect
  $iterm connect [$block findNet $name]
}
set routed [dict create]
foreach name $eco_routed_nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set routed $name 1
}
write_def $results/6_1_patched.def
set stream [open $results/6_1_routed_nets.txt w]
puts $stream [join [lsort [dict keys $routed]] \n]
close $stream

# The router moves neighbouring wires and clock trunks, even fixed ones, so
# every other net is held as a special net whose wiring is special shapes.
set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$shape getBox]
        set center [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$box xMin] - [$center xMin]}] [expr {[$box yMin] - [$center yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "metal_eco: $held nets held, [dict size $routed] routed again"

# The touched nets stay on the lower metals, so that fewer masks change.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(METAL_ECO_TOP_LAYER)
global_route -congestion_report_file $reports/metal_eco_congestion.rpt -verbose
detailed_route -output_drc $reports/metal_eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(METAL_ECO_TOP_LAYER) \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
write_def $results/6_1_scratch.def
