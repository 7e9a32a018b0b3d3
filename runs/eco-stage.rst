Engineering change stage after detailed route
=============================================

Both levels now pass the routed database through an ECO stage (``make eco``,
``flow/eco.tcl``) before fill. The stage extracts the routed design once,
reads the extraction for each corner, and judges setup at each corner, hold at
each corner with ``scan_en`` free, and the slew, capacitance and fanout limits.
Its margins are ``ECO_SETUP_MARGIN`` and ``ECO_HOLD_MARGIN``, in ps, both 0 by
default. Where every figure holds, the routed database is written unchanged as
``5_3_eco``. Otherwise only the repair for the failing figure runs
(``repair_design``, then setup, then hold), the new, resized or moved cells
are legalized with all other cells locked, the wires of every net whose pins
changed or moved are taken off, and those nets are routed again by an
incremental global route and detailed route. The same figures are then
reported on a new extraction. Fill reads ``5_3_eco``.

Default margins
---------------

The runs below were made on the sources committed with this record, in a
build folder of their own, on 4 threads.

Both levels were built from the same sources through route, the partition's
views were made, and the stage ran with its defaults. Nothing missed at either
level, and the log says so (the top's lines)::

   eco: setup slow             79.738
   eco: hold slow              32.532
   eco: setup fast            230.861
   eco: hold fast              10.241
   eco: slew limit                  0
   eco: capacitance limit           0
   eco: fanout limit                0
   eco: nothing below the margins (setup 0 ps, hold 0 ps) and no limit broken, so the routed design is written unchanged

========== ============ =========== ============ =========== ===========
level      setup SS     hold SS     setup FF     hold FF     limits
========== ============ =========== ============ =========== ===========
esu_beam   +58.060 ps   +17.362 ps  +240.460 ps  +11.417 ps  0
esu        +79.738 ps   +32.532 ps  +230.861 ps  +10.241 ps  0
========== ============ =========== ============ =========== ===========

The written ``5_3_eco.def`` equals ``5_2_route.def`` byte for byte at both
levels. The partition's ``6_final.def`` and the top's ``6_1_fill.def`` are
also the same as those of the flow without the stage.

Hold repair in the partition
----------------------------

With ``ECO_HOLD_MARGIN=15`` the partition missed hold at FF. 123 ends lay
under 15 ps, 122 of them scan inputs (SI)::

   eco: repairing hold fast (margins: setup 0 ps, hold 15 ps)
   [INFO RSZ-0046] Found 123 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 701 hold buffers.
   eco: 701 cells added, 0 resized or moved, 0 removed, 1401 nets to route again

Hold repair also padded ends just above the margin (728 ends were under 20
ps at FF), so it added more buffers than there were failing ends. Every
buffer is an HB1xp67. The five worst ends, at FF with ``scan_en`` free, in ps:

===================================================== ======= =======
end                                                   before  after
===================================================== ======= =======
``g_lane[4].u_lane.frequency_next[47]$_DFF_P_/SI``    +11.417 +24.468
``g_lane[2].u_lane.u_sine_cosine.sine[9]$_DFF_P_/SI`` +11.680 +25.735
``g_lane[0].u_lane.product_q[5]$_DFF_P_/SI``          +11.822 +24.157
``u_seed_unit.slope[0]$_DFFE_PP_/SI``                 +11.825 +24.392
``g_lane[3].u_lane.product_q[5]$_DFF_P_/SI``          +11.844 +24.882
===================================================== ======= =======

The first end gained one buffer (``hold4890``, 15.5 ps) after the scan output
of ``g_lane[1].u_lane.phase_step[30]``. The worst end afterwards is
``g_lane[1].u_lane.q_high[3]$_DFF_P_/SI`` at +16.154 ps.

Setup repair at the top
-----------------------

With ``ECO_SETUP_MARGIN=90`` four input paths of the top missed at SS, all
from ``ref_q`` into the reference capture registers (slack in ps below)::

   eco: repairing setup slow (margins: setup 90 ps, hold 0 ps)
   [INFO RSZ-0094] Found 4 endpoints with setup violations.
   [INFO RSZ-0040] Inserted 264 buffers.
   [INFO RSZ-0051] Resized 328 instances: 132 up, 0 up match, 76 down, 120 VT
   [INFO RSZ-0043] Swapped pins on 5 instances.
   eco: 264 cells added, 332 resized or moved, 0 removed, 1158 nets to route again

================================================== ======= ========
end, at SS                                         before  after
================================================== ======= ========
``u_tracker.u_ref_capture.sample_q[10]$_DFF_P_/D`` +79.738 +111.143
``u_tracker.u_ref_capture.sample_q[4]$_DFF_P_/D``  +81.171 +108.754
``u_tracker.u_ref_capture.sample_q[11]$_DFF_P_/D`` +81.558 +110.716
``u_tracker.u_ref_capture.sample_q[6]$_DFF_P_/D``  +86.971 +106.816
================================================== ======= ========

On ``sample_q[10]`` the input buffer went from HB1xp67 (RVT) to BUFx3 (LVT)
and the register from SDFHx4 (RVT) to SDFHx2 (LVT), whose setup time is 12.8
ps against 26.7. The hold buffers on that path stayed. The repair went well
beyond the four ends, with 596 cells added or changed, and setup at FF rose by
7 ps as well.

Both repairs
------------

================= =================== =============================
                  partition, hold 15  top, setup 90
================= =================== =============================
setup SS          +58.060 / +58.040   +79.738 / +101.723
hold SS           +17.362 / +39.546   +32.532 / +32.533
setup FF          +240.460 / +240.453 +230.861 / +237.854
hold FF           +11.417 / +16.154   +10.241 / +10.246
limits broken     0 / 0               0 / 0
design area       5,611 / 5,652 um^2  88,228 / 88,250 um^2
router violations 48, 2, 0            112, 14, 1, 0
cells legalized   701 new             264 new, 330 resized, 2 moved
================= =================== =============================

Slack is given before / after the ECO, in ps, from the stage's own
extraction. Router violations are the counts of successive rounds. In both
runs no locked cell moved (the DEF components were compared with the routed
DEF), every locked cell was PLACED again, the router's DRC report was empty,
and each ECO took under 12 s on 4 threads.

The repair in the layout tool takes the wires off the nets that it changes,
so the stage's own wire removal found none left after these repairs. It did
act in a scratch run in which one register was moved by hand: five nets were
routed again, clean after three rounds. The same scratch run, with a stop on
DRT-1231 forced, took the fallback that routes every signal net again from
its guides. That took 4 s, but setup at SS fell from +58.1 to +36.3 ps and
four slew violations appeared, which the stage reported as still missing. The
stage writes its database in that case too, and leaves the verdict to the
final reports and sign-off.

Not checked: the repaired databases were not taken through fill, final and
sign-off, their netlists were not checked for equivalence, and the top's Vt
census was not rerun after the 120 Vt swaps. Both levels were run again with
the default margins afterwards and went on to fill. The DRT-1231 fallback has
only been seen with a forced stop.
