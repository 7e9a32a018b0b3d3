Release 1.2 sign-off run
========================

``make signoff RELEASE=1`` was run in a fresh clone of commit ``71cb944``,
made beside the locked limits so that the ``lock`` check compared them, with
an empty build folder and 8 threads. It rebuilt releases 1.0 and 1.1 (the
partition and top from the RTL to GDS, the first ECO), made the copy with
both patches and the second ECO on release 1.1's routed top, ran sign-off at
the release bars on all four configurations, and ran the project's own
checks. It ended with exit status 0 after 58 minutes::

   SIGNOFF PASS esu_beam: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS esu: 32 passed; not applicable: frozen, antenna
   SIGNOFF PASS esu_eco: 33 passed; not applicable: antenna
   SIGNOFF PASS esu_eco2: 33 passed; not applicable: antenna

Releases 1.0 and 1.1 rebuilt byte for byte: the synthesized netlists, the
routed databases, the final DEF, netlist and GDS of the partition, the top
and the first ECO have the checksums of release 1.1's release run, and
``rebuilt`` passed on the committed views of all three. The second ECO's
synthesized netlist, final DEF, netlist and GDS equal those of the working
build recorded in ``runs/eco-link-handshake.rst``, and ``record`` passed
against its figures in ``runs/signoff.csv``.

Release 1.2
-----------

The power-up fault fails release 1.1's handshake and passes release 1.2's.
Sign-off's fault run puts release 1.1's handshake under release 1.2's bench
and synthesizes it::

   PASS  faults       1 of 1 items passed, 174 s
         eco2_release_1_1_link: caught by gatesim:synth/test=workload: fails from seed1: BENCH FAIL,
         after: ERROR: response word 1 mismatch: expected 00000000 last 1, got 00000006 last 1

and release 1.2's bench and gate simulation pass (16 and 24 items).

============================== ============================ ==============
item                           figure                       goal or limit
============================== ============================ ==============
``frozen``: ports, pins, pin   0 changes each               kept
order, outline, clock tree
``frozen``: placement          0 changes but the 42 listed  kept
cells added                    61                           at most 100
cells removed                  42                           at most 60
cells resized                  0                            n/a
cells moved                    0                            n/a
nets rerouted                  212                          at most 500
setup, func, SS                +77.9 ps                     >= 0
hold, worst corner             +9.4 ps (func, FF)           >= 0
relock samples (bench)         294                          at most 512
============================== ============================ ==============

Own checks
----------

======================================= ==================================================
check                                   result
======================================= ==================================================
Vt census, all stages, four builds      PASS, no SLVT; final RVT 78.3% (partition),
                                        84.1% (top, first ECO), 84.0% (second ECO)
floorplan check                         all passed at both levels and on both ECO
                                        layouts, placed and routed
scan flush                              PASS: partition 2 x 2,004; top and both ECOs
                                        12,024, 11,877, 11,729 and 996
four-state reset simulation             PASS: RTL of both levels in each release's copy,
                                        the partition's netlist, and release 1.2's top
                                        netlist with the resets together, the scenario
                                        reset 12 cycles later and the core reset 8 later
flat timing, func and shift, SS and FF  first ECO +54.8 / +10.3 ps, second ECO +55.0 /
                                        +10.3 ps (setup / hold at worst)
ECO abstracts against release 1.0's     equal but for the header lines, both ECOs
planted faults                          each failed its check, as in release 1.1's run
======================================= ==================================================

Not part of the run
-------------------

The handshake proof (``make -f tests/formal/formal.mk prove-handshake``) is
outside ``make signoff``. It passes on release 1.2's RTL, the completion
bound included, and fails on release 1.1's with the review's trace
(``runs/eco-link-handshake.rst``). CI (``.ci/run``)
passed from a clean clone of ``71cb944`` in 11.1 minutes, run beside this
release run.

Report lines
------------

The check lines of the second ECO's sign-off::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 22 s
   PASS  size         2 of 2 items passed, 24 s
   PASS  structure    7 of 7 items passed, 26 s
   PASS  crossings    9 of 9 items passed, 44 s
   PASS  parasitics   3 of 3 items passed, 50 s
   PASS  electrical   13 of 13 items passed, 53 s
   PASS  slack        36 of 36 items passed, 56 s
   PASS  corners      11 of 11 items passed, 62 s
   PASS  frozen       7 of 7 items passed, 67 s
   PASS  grid         7 of 7 items passed, 68 s
   PASS  bench        16 of 16 items passed, 69 s
   PASS  macros       7 of 7 items passed, 74 s
   PASS  design       14 of 14 items passed, 78 s
   PASS  coverage     3 of 3 items passed, 84 s
   PASS  equiv        6 of 6 items passed, 106 s
   PASS  exceptions   3 of 3 items passed, 120 s
   PASS  clocks       16 of 16 items passed, 120 s
   PASS  constrained  19 of 19 items passed, 120 s
   PASS  sdc          21 of 21 items passed, 152 s
   PASS  gatesim      24 of 24 items passed, 171 s
   PASS  power        4 of 4 items passed, 208 s
   PASS  routing      6 of 6 items passed, 223 s
   PASS  rtl          7 of 7 items passed, 302 s
   PASS  lvs          7 of 7 items passed, 314 s
   PASS  ir           2 of 2 items passed, 340 s
   PASS  mutants      2 of 2 items passed, 490 s
   PASS  drc          3 of 3 items passed, 702 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       1 of 1 items passed, 174 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS esu_eco2: 33 passed; not applicable: antenna
