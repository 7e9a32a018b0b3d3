Top supply grid: VSS for the west region
========================================

The first whole sign-off of the routed top failed the drop limit on VSS, at
the clock root beside the west edge::

   FAIL  ir           1 of 2 items passed, 313 s
           fail drop/VSS: 8.2127 % (at most 2), 57.5 mV at clkbuf_0_core_clk (2.106, 152.28)

The bump array puts only VDD pads over the west region. The first column of
VSS pads starts at x = 26.7 um, and its strap at x = 31.557 um straddles the
partitions' west edge, while the region's rails end at 30.56 um. The region's
own VSS straps on M9 have no pad, and M8 runs only over the partitions, so the
region's VSS current had to cross to the pads through M9 and the thin rails of
the center channel and the edge strips.

``flow/esu/pdn_west_feed.tcl`` now lays an M8 wire, 0.2 um wide, on each VSS
rail of the west region and joins it to the strap at 31.557 um with a single
row V8 cut beside the partition. The wire also meets each rail's stacks at the
region's own VSS straps. It keeps 0.13 um from the M8 pads of the VDD stacks
on the rails beside it. Where a partition's own M8 strap of VSS reaches the
same strap, the wire stops 0.1 um short of it and gets no cut, because the two
V8 arrays would otherwise clash (the first try left 713 router violations
there). Of the 537 rails, 342 are joined by a cut and 195 are kept short.

Drop by 20 um column of the die, worst cell in each (mV, of 700):

============ ========= ========= =========
x (um)       VSS       VSS       VDD
             before    after     after
============ ========= ========= =========
0 to 20      57.5      6.1       3.9
20 to 40     53.8      4.2       4.3
40 to 320    under 3   under 3   under 2.3
320 to 347   5.7       5.7       9.3
============ ========= ========= =========

Sign-off's ``ir`` then read 0.871% on VSS and 1.329% on VDD, whose worst point
is a clock buffer in the east strip's lane (9.3 mV). Routing stayed clean and
the timing unchanged (setup +79.7 ps, hold +10.2 ps at the final report).
