TARGETS sizing at the first synthesis
=====================================

The partition was synthesized at the slow corner (RVT and LVT, medium effort,
every register kept under its RTL name) with each accepted lane count, to set
``TARGETS`` nearest the specification's estimate of 26,000 cells per
partition. Scan flops and clock gates are not yet inserted at this stage.

======== ======== ========== =========== ================
TARGETS  cells    registers  area um2    against 26,000
======== ======== ========== =========== ================
3        18,796   n/a        3,984       -7,204
4        23,497   3,449      4,508       -2,503
5        28,055   4,008      5,025       +2,055
======== ======== ========== =========== ================

Areas include the three SRAM macros (1,756 um2). A lane costs about 4,600
cells, most of it in the two quarter-wave sine tables and the amplitude and
interpolation multipliers.

``TARGETS`` is set to 5. The partition outline was derived again from this
synthesis: 3,269 um2 of logic, about 292 um2 more for scan flops, 62 um2 of
taps and 1,756 um2 of macros, at 53% starting utilization, give a core of
10,150 um2, placed as 71.226 x 142.56 um (1319 sites by 528 rows) inside a
73.386 x 144.72 um die.

The runs used the commit that introduced the lane count change; the
TARGETS = 4 figures are from the first synthesis of the partition.
