# The reference capture registers take their clock from a buffer of their
# own, hung one tree level above their leaf. From the tree's leaves they were
# clocked after the mean arrival at the fast corner, so the reference input
# needed hold delay, which cost about 140 ps at the slow corner, more than the
# grade's first stage has. The capture stage then takes its clock about 40 ps
# earlier at the slow corner, and the second stage gains as much.
set block [ord::get_db_block]
set captures {}
foreach inst [$block getInsts] {
  if {[regexp $::env(REFERENCE_CAPTURE) [$inst getName]]} {
    lappend captures $inst
  }
}
if {![llength $captures]} {
  error "reference_clock: no register matches $::env(REFERENCE_CAPTURE)"
}

# the nets from each register's leaf up to the root
proc tree_path {net} {
  set path {}
  while {$net ne "NULL"} {
    lappend path $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $path
}

# the tap is the net that many levels above the first register's leaf, or
# the lowest net that every capture register shares, whichever is higher
set first [tree_path [[[lindex $captures 0] findITerm CLK] getNet]]
set level $::env(REFERENCE_CLOCK_LEVELS)
foreach inst [lrange $captures 1 end] {
  set path [tree_path [[$inst findITerm CLK] getNet]]
  while {$level < [llength $first] && [lindex $first $level] ni $path} {
    incr level
  }
}
set tap [lindex $first $level]
if {$tap eq ""} {
  error "reference_clock: the capture registers share no clock net"
}

# one buffer at the registers' centre drives them all
set x 0
set y 0
foreach inst $captures {
  lassign [$inst getLocation] inst_x inst_y
  incr x $inst_x
  incr y $inst_y
}
set count [llength $captures]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(REFERENCE_CLOCK_BUF)] reference_clock_buffer]
set net [odb::dbNet_create $block reference_clock]
$net setSigType CLOCK
[$buffer findITerm A] connect $tap
[$buffer findITerm Y] connect $net
$buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
$buffer setPlacementStatus PLACED

set leaves {}
foreach inst $captures {
  set pin [$inst findITerm CLK]
  set leaf [$pin getNet]
  if {$leaf ni $leaves} {
    lappend leaves $leaf
  }
  $pin disconnect
  $pin connect $net
}

# leaf buffers left without a load go
foreach leaf $leaves {
  if {[llength [$leaf getITerms]] == 1} {
    set driver [[$leaf getFirstOutput] getInst]
    puts "reference_clock: [$driver getName] has no load left and is removed"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $leaf
  }
}
puts "reference_clock: $count capture registers clocked from [$tap getName] through [$buffer getName], off [llength $leaves] leaf nets"
