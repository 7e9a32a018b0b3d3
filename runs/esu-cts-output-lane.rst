Top clock tree: a lane for the output registers' leaves
=======================================================

The first clock tree at the top was built with the partition's settings
(``-max_skew`` 30 ps, slew 60 ps, no bound on a leaf cluster). The tree
builder reads the partitions' clock tree paths from their timing views, so the
partitions' clock pins came out about 211 ps ahead of the top's registers, as
intended. The output registers in the east strip did not: the tree's report
gave a latency of 219.1 to 521.9 ps, a skew of 302.8 ps and a largest slew at
a register of 210.7 ps (the report's line is in ``tools/log_excerpts.rst``).

One leaf buffer, at (334.3, 8.6) um, drove 31 output registers from y = 8.8 to
89.7 um. The output regions covered the whole width of the east strip, and a
region keeps every cell that is not its member out, so the tree could put no
buffer in the strip. Its leaves stood in the center channel and the south
strip and drove up to 80 um of wire along the strip. The output registers then
lagged the rest of the top by 40 to 90 ps at SS, outside the 55 ps that sign-off
allows between port registers and the mean.

Bounding the leaf clusters to 30 um, with a skew limit of 50 ps, cut the worst
slew to 100 ps, but the leaves still stood outside the strip. The output
regions now leave a lane of 2.16 um (``EAST_CLOCK_LANE``) on the strip's west
side, and the tree is built with ``CTS_CLUSTER_DIAMETER`` = 30 um and
``CTS_MAX_SKEW`` = 50 ps. With the 30 ps limit the tree builder kept 54 ps
back for routing and stopped balancing.

Clock arrival at SS on placement parasitics, after the tree (ps):

============================= ============== ================= ==============
group                         stock tree     30 um, 50 ps      lane added
============================= ============== ================= ==============
output registers (224)        487 to 542     415 to 458        379 to 406
tracker registers (1,961)     445 to 456     422 to 436        381 to 398
reference capture (25)        446 to 450     430 to 431        394 to 395
partition clock pins (8)      230 to 248     176 to 228        175 to 207
worst register clock slew     152            100               72
setup WNS after repair        +25.0          +36.6             +32.5
hold WNS after repair         -0.5           +5.6              +8.0
hold buffers                  38             43                108
============================= ============== ================= ==============

The partitions' registers sit 211 ps behind their pins at SS and 122 ps at FF,
so with the lane they fall within 40 ps of the top's registers at both
corners. The last column also has the level's repair margins (setup 15 ps,
hold 8 ps), which account for most of its hold buffers. Sign-off's ``clocks``
check then passed at SS, TT and FF in both modes. The arrivals above come from
the placement estimate. Flat timing on extracted parasitics puts the top's
registers at 323 to 372 ps and the partitions' at 357 to 409 ps at SS.
