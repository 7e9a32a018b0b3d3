Release 1.0 sign-off run
========================

``make signoff RELEASE=1`` was run in a fresh clone of commit ``120fd50``,
made beside the locked limits so that the ``lock`` check compared them, with
an empty build folder and 8 threads. It rebuilt both levels from the RTL to
GDS, their views and hand-off copies, ran sign-off at the release bars on the
partition and then on the top, and ran the project's own checks. It ended
with exit status 0 after 32 minutes::

   SIGNOFF PASS esu_beam: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS esu: 32 passed; not applicable: frozen, antenna

``rebuilt`` passed at both levels, so the committed files under
``handoff/`` equal those that the clean build wrote. The outline goal on
``die_area_um2`` (10,620 to 10,621 um²) passed at 10,620.4 um².

Own checks
----------

======================================= ==================================================
check                                   result
======================================= ==================================================
Vt census, synthesized and placed       PASS at both levels, no SLVT
Vt census, final netlist and layout     PASS, RVT 78.3% (partition), 84.1% (top), no SLVT
floorplan check, partition              all passed
floorplan check, top, placed and routed all passed, own regions at most 26.3%
scan flush                              2 chains of 2,004 (partition); 4 chains of
                                        12,024, 11,877, 11,729 and 996 (top)
four-state reset simulation             PASS at both levels
flat timing, func and shift, SS and FF  setup +53.8 ps, hold +10.2 ps at worst
planted faults                          each failed its check: cut scan chain, reset
                                        removed from ``scen_tx_last``, SLVT cell and low
                                        RVT share, 10% shorter period, mirrored partition
======================================= ==================================================

Clock insertion delay and skew across the hierarchy, from flat timing in func
mode (ps). The partitions' figures include the SRAMs' clock pins, which are
their latest sinks.

================================ ========= ============== ====== ============== ======
clock, registers                 sinks     SS delay       SS     FF delay       FF
                                           (mean)         skew   (mean)         skew
================================ ========= ============== ====== ============== ======
``core_clk``, top                3,576     323 to 372     49.1   189 to 220     31.3
                                           (352)                 (208)
``core_clk``, partitions         32,088    357 to 409     51.9   209 to 255     46.4
                                           (381)                 (234)
``core_clk``, both levels        35,664    323 to 409     85.7   189 to 255     66.5
                                           (378)                 (231)
``scen_clk``, top                996       119 to 125     5.2    66 to 72       5.4
                                           (122)                 (69)
================================ ========= ============== ====== ============== ======

The skew across both levels is larger than at either level, because the
top's tree balances its registers against the partitions' clock pins, behind
which each partition's own tree adds about 30 ps more at SS than the top's
leaves. Setup and hold across the boundary are met in flat timing with that
skew included.

Figures
-------

The main figures equal those in ``runs/signoff.csv`` to the digits recorded
there, since the placed, routed and final layouts of both levels are byte for
byte those of the first sign-off (commit ``6112a6c``), so the file was not
rewritten. The ``record`` check passed at both levels.

=========================== ============== ==============
figure                      esu_beam       esu
=========================== ============== ==============
setup WNS, func SS          +67.8 ps       +80.9 ps
hold WNS, worst corner      +11.4 ps       +9.4 ps
clock latency, SS           211 ps         336 ps
clock skew                  17.7 ps        48.4 ps
static drop, worst rail     0.41%          1.74%
power, workload             25.7 mW        214.3 mW
mutants caught, all         28 of 30       29 of 30, 1 equivalent
mutants caught, control     17 of 20       20 of 20, 1 equivalent
drc (judged windows)        clean (36)     clean (231)
=========================== ============== ==============

Drop and power rest on the SRAMs' typical-only views and stated powers, so
they are estimates. The bench's new ``delays`` segment catches the partition
mutant in the seed multiplier's F0 operand, which survived the first
sign-off. The survivors are read in ``runs/README.rst``.

Report lines
------------

The check lines of both sign-off runs, partition first::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 18 s
   PASS  grid         7 of 7 items passed, 24 s
   PASS  size         2 of 2 items passed, 25 s
   PASS  structure    6 of 6 items passed, 30 s
   PASS  macros       11 of 11 items passed, 64 s
   PASS  bench        15 of 15 items passed, 68 s
   PASS  design       14 of 14 items passed, 71 s
   PASS  crossings    4 of 4 items passed, 72 s
   PASS  equiv        6 of 6 items passed, 88 s
   PASS  parasitics   3 of 3 items passed, 95 s
   PASS  electrical   13 of 13 items passed, 95 s
   PASS  slack        36 of 36 items passed, 98 s
   PASS  corners      11 of 11 items passed, 98 s
   PASS  coverage     3 of 3 items passed, 98 s
   PASS  routing      5 of 5 items passed, 154 s
   PASS  lvs          7 of 7 items passed, 164 s
   PASS  exceptions   3 of 3 items passed, 204 s
   PASS  constrained  19 of 19 items passed, 204 s
   PASS  clocks       10 of 10 items passed, 204 s
   PASS  sdc          20 of 20 items passed, 204 s
   PASS  mutants      2 of 2 items passed, 267 s
   PASS  gatesim      24 of 24 items passed, 333 s
   PASS  drc          3 of 3 items passed, 354 s
   PASS  rtl          7 of 7 items passed, 366 s
   PASS  power        3 of 3 items passed, 503 s
   PASS  ir           2 of 2 items passed, 544 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS esu_beam: 30 passed; not applicable: frozen, antenna, levels, faults
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 28 s
   PASS  size         2 of 2 items passed, 28 s
   PASS  structure    7 of 7 items passed, 33 s
   PASS  design       14 of 14 items passed, 53 s
   PASS  bench        16 of 16 items passed, 62 s
   PASS  crossings    9 of 9 items passed, 67 s
   PASS  parasitics   3 of 3 items passed, 69 s
   PASS  electrical   13 of 13 items passed, 72 s
   PASS  slack        36 of 36 items passed, 76 s
   PASS  corners      11 of 11 items passed, 79 s
   PASS  coverage     3 of 3 items passed, 89 s
   PASS  grid         7 of 7 items passed, 106 s
   PASS  equiv        6 of 6 items passed, 136 s
   PASS  macros       7 of 7 items passed, 166 s
   PASS  clocks       16 of 16 items passed, 205 s
   PASS  constrained  19 of 19 items passed, 210 s
   PASS  gatesim      24 of 24 items passed, 228 s
   PASS  exceptions   3 of 3 items passed, 229 s
   PASS  sdc          21 of 21 items passed, 239 s
   PASS  routing      6 of 6 items passed, 290 s
   PASS  power        4 of 4 items passed, 303 s
   PASS  rtl          7 of 7 items passed, 425 s
   PASS  lvs          7 of 7 items passed, 448 s
   PASS  ir           2 of 2 items passed, 498 s
   PASS  mutants      2 of 2 items passed, 626 s
   PASS  drc          3 of 3 items passed, 1090 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       1 of 1 items passed, 33 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS esu: 32 passed; not applicable: frozen, antenna

Not checked
-----------

The drc check ran the deck on the windows it draws (36 of 120 in the
partition, 231 of 1,155 at the top). More draws on the same layouts in the
working build (``--seed`` 1, 2 and 3 for the partition, 1 and 2 for the top)
were also clean; which windows the draws share was not counted. The ``rtl`` check rests 559 compare points of the partition and 133 of
the top on 20,000 random cycles rather than a proof. The kit has no antenna
rules and no layout for the fakeram macros.
