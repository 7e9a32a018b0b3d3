add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Straps of each net repeat every eighth of the bump pitch and alternate with
# the other net, offset so that two straps of a pad's own net lie wholly
# under every 16 um pad, VDD and VSS alike.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
lassign $::env(BUMP_ORIGIN) bump_x bump_y
set strap_width 1.6
set strap_pitch [expr {$::env(BUMP_PITCH) / 8.0}]
set strap_spacing [expr {$strap_pitch / 2.0 - $strap_width}]
# offsets count to the centre of the first strap
proc strap_offset {bump edge} {
  set first [expr {$bump - $::strap_pitch / 4.0}]
  set offset [expr {fmod($first - $edge, $::strap_pitch)}]
  return [expr {$offset < 0 ? $offset + $::strap_pitch : $offset}]
}

# core grid: the rails are fed straight from M9, since M8 runs parallel to them
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset [strap_offset $bump_x $core_left] -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}

# The stacks from M9 to the rails keep M3 to M8 at their least width, so
# that they close as few signal tracks as they can.
add_pdn_connect -grid core -layers {M2 M9} -min_width_layers {M3 M4 M5 M6 M7 M8}

# partitions: M8 straps over each one cross its M7 supply pins and the M9
# straps, and stay inside its outline
set partition_master esu_beam
if {[info exists ::env(PARTITION_MASTER)]} {
  set partition_master $::env(PARTITION_MASTER)
}
define_pdn_grid -name partition -voltage_domains CORE -macro -cells $partition_master -starts_with POWER
add_pdn_stripe -grid partition -layer M8 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset 1.2 -starts_with POWER
add_pdn_connect -grid partition -layers {M7 M8}
add_pdn_connect -grid partition -layers {M8 M9} -cut_pitch 0.114
