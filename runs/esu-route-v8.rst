Top detailed route: rail stacks beside a partition's M8 straps
==============================================================

The first detailed route of the top left 1,083 violations after six rounds,
all in the supply grid along the east edge of column 3::

   Viol/Layer          M8     V8
   Cut Short            0    294
   Cut Spacing          0    766
   Metal Spacing        7      0
   Min Step            16      0
   16 at ( 338.44 14.52 ) - ( 338.57 15.73 ): pins or wires hemmed in by obstructions or supply wires

The M9 strap of VSS at x = 337.807 um lies under its bump pads and is 1.6 um
wide, so it straddles the partitions' east edge at 337.77 um. The partitions'
macro grid draws its M8 straps of VSS out to that strap and joins them with 14
x 14 V8 arrays. The core grid also dropped its stacks from the same strap to
the east strip's rails, on the 0.84 um of the strap beside the partition, and
their V8 cuts landed inside or beside those M8 straps.

``flow/esu/pdn_trim.tcl`` now runs after the grid is built and removes each
rail stack whose V8 comes within 0.3 um of an M8 strap. It removed 195 VSS
stacks (2,145 vias and patches) and no VDD stack. The rails beside them are
still fed from the next VSS strap of the east strip, 6.25 um away.

==================== ============== ==============
                     before         after
==================== ============== ==============
router violations    1,083          0
rounds to close      did not close  5
setup WNS (final)                   +81.6 ps
hold WNS (final)                    +10.2 ps
==================== ============== ==============

The same straddling strap stands at the west edge of column 0 (x = 31.557 um),
where no rail stack lands beside the partition, so nothing clashed there.
