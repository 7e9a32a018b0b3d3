Release 1.1 sign-off run
========================

``make signoff RELEASE=1`` was run in a fresh clone of commit ``8138970``,
made beside the locked limits so that the ``lock`` check compared them, with
an empty build folder and 8 threads. It rebuilt release 1.0's partition and
top from the RTL to GDS, their views and hand-off copies, made the patched
copy of the sources and the ECO on the routed top, ran sign-off at the
release bars on all three configurations, and ran the project's own checks.
It ended with exit status 0 after 43 minutes::

   SIGNOFF PASS esu_beam: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS esu: 32 passed; not applicable: frozen, antenna
   SIGNOFF PASS esu_eco: 33 passed; not applicable: antenna

Release 1.0 rebuilt byte for byte: the synthesized netlists, the routed
databases before fill, the final DEF, netlist and GDS of both levels have
the checksums of release 1.0's release run, and ``rebuilt`` passed on the
committed views of both levels. The ECO's final DEF, netlist and GDS equal
those of the working build recorded in ``runs/eco-lock-rule.rst``, and
``record`` passed against its figures in ``runs/signoff.csv``.

Release 1.1
-----------

The W1 case fails on release 1.0's rule and passes on the ECO. Sign-off's
fault run puts release 1.0's lock rule back into the patched copy::

   PASS  faults       1 of 1 items passed, 34 s
         eco_release_1_0_rule: caught by bench:run/test=chirps: BENCH FAIL, after:
         ERROR: response word 153 mismatch: expected 0000000c last 1, got 0000000d last 1

and the ECO's bench passes with ``relock_samples`` = 294 (goal: at most 512).

============================== ============================ ==============
item                           figure                       goal or limit
============================== ============================ ==============
``frozen``: ports, pins, pin   0 changes each               kept
order, outline, clock tree
``frozen``: placement          0 changes but the 37 listed  kept
cells added                    45                           at most 100
cells removed                  37                           at most 50
cells resized                  1 (an RVT gate to LVT)       n/a
cells moved                    0                            n/a
nets rerouted                  129                          at most 500
setup, func, SS                +81.3 ps (ref_q[10] input)   >= 0
hold, worst corner             +9.4 ps (func, FF)           >= 0
static drop, VDD / VSS         1.74% / 0.91% (estimate)     <= 2.0%
power, workload                214.3 mW (estimate)          n/a
mutants caught, all            29 of 30, 1 equivalent       at least 85%
mutants caught, control        20 of 20, 1 equivalent       at least 70%
line / branch coverage         99.8% / 98.7%                at least 90%
============================== ============================ ==============

Own checks
----------

======================================= ==================================================
check                                   result
======================================= ==================================================
Vt census, all stages, three builds     PASS, no SLVT; final RVT 78.3% (partition),
                                        84.1% (top and ECO)
floorplan check                         all passed at both levels and on the ECO layout,
                                        placed and routed; west region 26.3% (release
                                        1.0), 27.0% (ECO)
scan flush                              PASS: partition 2 x 2,004; top and ECO 12,024,
                                        11,877, 11,729 and 996
four-state reset simulation             PASS: RTL of both levels, release 1.0's and the
                                        patched copy's, and the partition's netlist
flat timing, func and shift, SS and FF  release 1.0 +53.8 / +10.2 ps, ECO +54.8 / +10.3 ps
                                        (setup / hold at worst)
ECO abstract against release 1.0's      equal but for the header lines
planted faults                          each failed its check: cut scan chain, reset
                                        removed from ``scen_tx_last``, SLVT cell and low
                                        RVT share, 10% shorter period, mirrored partition,
                                        a pin moved in the ECO's abstract
======================================= ==================================================

Report lines
------------

The check lines of the ECO's sign-off::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 29 s
   PASS  placement    4 of 4 items passed, 30 s
   PASS  structure    7 of 7 items passed, 31 s
   PASS  parasitics   3 of 3 items passed, 59 s
   PASS  crossings    9 of 9 items passed, 60 s
   PASS  electrical   13 of 13 items passed, 62 s
   PASS  slack        36 of 36 items passed, 65 s
   PASS  corners      11 of 11 items passed, 71 s
   PASS  grid         7 of 7 items passed, 77 s
   PASS  bench        16 of 16 items passed, 80 s
   PASS  frozen       7 of 7 items passed, 84 s
   PASS  macros       7 of 7 items passed, 93 s
   PASS  design       14 of 14 items passed, 96 s
   PASS  coverage     3 of 3 items passed, 100 s
   PASS  equiv        6 of 6 items passed, 122 s
   PASS  clocks       16 of 16 items passed, 132 s
   PASS  constrained  19 of 19 items passed, 132 s
   PASS  exceptions   3 of 3 items passed, 133 s
   PASS  sdc          21 of 21 items passed, 133 s
   PASS  gatesim      24 of 24 items passed, 156 s
   PASS  power        4 of 4 items passed, 235 s
   PASS  routing      6 of 6 items passed, 237 s
   PASS  rtl          7 of 7 items passed, 300 s
   PASS  lvs          7 of 7 items passed, 346 s
   PASS  ir           2 of 2 items passed, 380 s
   PASS  mutants      2 of 2 items passed, 501 s
   PASS  drc          3 of 3 items passed, 853 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       1 of 1 items passed, 34 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS esu_eco: 33 passed; not applicable: antenna

The partition's and the top's lines equal those of ``runs/release-1.0.rst``
but for the times.

Not checked
-----------

The drc check ran the deck on 231 of the top's 1,155 windows, as at release
1.0. The ``rtl`` check rests 132 of the ECO's 14,473 compare points (the f0
estimator) on 20,000 random cycles. The four-state reset simulation of the
top's final netlist is a listed miss and was not run here
(``runs/eco-lock-rule.rst``). The mutant proofs in ``tests/formal`` are not
part of ``make signoff``. The kit has no antenna rules and no layout for the
fakeram macros.
