Top placement on the routed partition's views
=============================================

Once the partition was routed, its own views replaced those written from its
placed database. They carry the partition's clock tree, 331 ps to
``scan_out``, and the routed wires.

The column regions first spanned 72% of a partition's width from its west
edge. They now span exactly the partition's broadcast pins, found from its
abstract, which moved the column registers of column 3 from 264 to 280 um
over to 295 to 307 um, under the pins.

============================================ ========== ========== =========
run                                          WNS (ns)   TNS (ns)   hold (ns)
============================================ ========== ========== =========
views written from the placed partition      +0.055     0          +0.025
partition hand-off views                     +0.058     0          +0.024
hand-off views, regions under the pin span   +0.077     0          +0.026
============================================ ========== ========== =========

The top's cells take 3,028 um^2 of movable area, with 169 um^2 of taps and end
caps, against 85,131 um^2 of fixed instances (the partitions and taps) in a
core of 110,115 um^2, 80.0% in all. Outside the partitions and the channels
between columns about 15% of the rows are used.

All are at SS with scan flops, clock gates, 5% derates and 33 ps setup
uncertainty, with the top's clocks ideal. The worst path is inside the
tracker's complex multiply (ending at mixed_q[16]). The placer's route
estimate puts its top 1% of tiles at 1.15 times the target, which global
routing must confirm. No clock tree, hold repair, routing or drop analysis
has run at the top.
