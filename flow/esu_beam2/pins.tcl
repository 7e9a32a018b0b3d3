# Every signal pin goes where release 1.0's abstract has it, so that the
# revised partition drops into the top's rows and channels unchanged.
set abstract [open $::env(PIN_ABSTRACT)]
set pin ""
set placed 0
while {[gets $abstract line] >= 0} {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin $name
    set signal 0
    set layer ""
  } elseif {$pin ne "" && [regexp {^\s*USE\s+SIGNAL} $line]} {
    set signal 1
  } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
    set layer $name
  } elseif {$pin ne "" && $signal && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
    place_pin -pin_name $pin -layer $layer -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
      -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]] -force_to_die_boundary
    incr placed
    set pin ""
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
    set pin ""
  }
}
close $abstract

set signals 0
foreach port [[ord::get_db_block] getBTerms] {
  if {[$port getSigType] ni {POWER GROUND}} {
    incr signals
  }
}
if {$placed != $signals} {
  error "pins: $placed pins placed from $::env(PIN_ABSTRACT), the design has $signals signal ports"
}
