Top global route: no repair against crosstalk
=============================================

Repair on the global routes of the top inserted 1,684 buffers in 1,632 nets
that no slew, capacitance or timing limit asked for. The repair found 2,114
nets into or over the partitions that it judged to need sharper edges, and
still flagged 3,439 pins afterwards (the report's lines are in
``tools/log_excerpts.rst``).

These are the router's own cures for crosstalk on nets that run into or beside
the partitions, that is every broadcast, output and scan net of the top. They
lengthened the paths they sat on, added congestion at the partitions' pins,
and left more pins flagged than they started with. Sign-off judges no
crosstalk. The top sets ``CROSSTALK_REPAIR`` = 0, which turns the cures off
from global route on. The partition keeps the default.

Global route of the same clock tree database, SS, global route parasitics:

=========================== ============== ==============
                            cures on       cures off
=========================== ============== ==============
buffers from repair_design  1,684          1
setup WNS after repair      +25.0 ps       +52.2 ps
hold WNS after repair       +9.8 ps        +9.2 ps
tracks over the adjusted    56 on 51       39 on 34
capacity, edges
design area                 88,301 um^2    88,235 um^2
=========================== ============== ==============

The overflow in both runs is against the capacity left after the 25% layer
adjustment, and every one of those edges still has free tracks. The tightest
area, at the partition pins of column 0 in the center channel, is at 89% of
what detailed routing can fill. Detailed routing was started on that basis and
closed.
