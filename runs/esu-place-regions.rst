Top placement: registers outside their regions
==============================================

The column registers, output registers and reference capture registers are
put into placement regions by the floorplan. The scan flop replacement that
follows destroys each flop and creates its scan twin under the same name,
and the twin belonged to no group. Placement then ignored the regions::

   g_column[3] registers     x 98.4 to 319.2 um   (column 3 spans 264.4 to 337.8)
   g_beam[0] output registers at y 310.8 to 311.6 um, in the north strip

The replacement now adds each scan flop to the group of the flop it
replaces. Afterwards every member lies in its region::

   g_column[3] registers     x 264.4 to 279.4 um, y 156.6 to 164.7 um (center channel)
   g_beam[0] output registers x 337.8 to 339.4 um, y 308.1 to 318.6 um (east strip)
   reference capture         x 1.8 to 6.2 um, 55 ps from pin to flop

==================== ========== ==========
run                  WNS (ns)   TNS (ns)
==================== ========== ==========
groups lost          +0.087     0
groups kept          +0.055     0
==================== ========== ==========

The loss of 32 ps is in the tracker's complex multiply, whose placement moved
when the registers left the west region. The figures rest on partition views
written from the placed partition and are estimates.
