Release 1.3 sign-off run
========================

``make signoff RELEASE=1`` was run in a fresh clone of commit ``f7cfef9``,
made beside the locked limits so that the ``lock`` check compared them, with
an empty build folder and 8 threads. It rebuilt releases 1.0, 1.1 and 1.2,
made the copy with the three patches, built the revised partition
``esu_beam2`` from the RTL to GDS and the top ``esu3`` by swapping it into
release 1.2's routed top, ran sign-off at the release bars on all six
configurations, and ran the project's own checks. It ended with exit status
0 after 75 minutes::

   SIGNOFF PASS esu_beam: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS esu: 32 passed; not applicable: frozen, antenna
   SIGNOFF PASS esu_eco: 33 passed; not applicable: antenna
   SIGNOFF PASS esu_eco2: 33 passed; not applicable: antenna
   SIGNOFF PASS esu_beam2: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS esu3: 32 passed; not applicable: antenna, faults

Releases 1.0 to 1.2 rebuilt byte for byte: the synthesized netlists and the
final DEF, netlist and GDS of the partition, the top and both ECOs have the
checksums of release 1.2's release run, and ``rebuilt`` passed on the
committed views of all four. The synthesized netlists and final DEF, netlist
and GDS of ``esu_beam2`` and ``esu3`` equal those of the working build
recorded in ``runs/power-revision.rst``, and ``record`` passed against their
figures in ``runs/signoff.csv``.

Release 1.3
-----------

============================== ============================ ==============
item                           figure                       goal or limit
============================== ============================ ==============
partition power (workload)     19.98 mW (estimate)          at most 21.0
partition power outside SRAMs  7.459 mW (estimate)          at most 7.571
partition setup / hold         +45.9 / +11.5 ps             >= 0
top power (workload)           168.31 mW (estimate)         at most 177
top setup / hold               +77.9 / +9.4 ps              >= 0
``frozen`` against release     27 of 27 items, every        kept
1.2's final top                routing and via layer; the
                               eight partitions excepted
relock samples (bench)         294                          at most 512
beam output rate (bench)       900.1 MS/s                   >= 900
============================== ============================ ==============

Own checks
----------

======================================= ==================================================
check                                   result
======================================= ==================================================
lockstep test against release 1.0's     LOCKSTEP PASS; with the planted late enable
partition                               LOCKSTEP FAIL, as it must
Vt census, all stages                   no SLVT; final RVT 80.8% (``esu_beam2``), 84.0%
                                        (``esu3``)
floorplan check                         all passed, ``esu_beam2`` placed and ``esu3``
                                        swapped and routed
scan flush                              PASS: ``esu_beam2`` 2 x 2,004; ``esu3`` 12,024,
                                        11,877, 11,729 and 996
four-state reset simulation             PASS: the copy's RTL of both levels,
                                        ``esu_beam2``'s netlist, and ``esu3``'s top
                                        netlist with it, the resets together, the
                                        scenario reset 12 cycles later and the core
                                        reset 8 later
clock latency and gate enables          as in ``runs/power-revision.rst``
abstracts                               ``esu_beam2`` equal to ``esu_beam`` but for the
                                        header and name, a moved pin fails; ``esu3``
                                        equal to release 1.0's but for the header
flat timing, func and shift, SS and FF  ``esu3`` +38.2 / +10.25 ps (setup / hold at
                                        worst); partitions' insertion delay 237.4 ps at
                                        FF, 389.6 ps at SS
power by group                          the tables of ``runs/power-revision.rst``; the
                                        four broken reports each fail
planted faults of releases 1.0 to 1.2   each failed its check, as in release 1.2's run
======================================= ==================================================

Not part of the run
-------------------

The handshake proof and the mutant proofs in ``tests/formal`` are outside
``make signoff``, as in release 1.2. CI (``.ci/run``) passed from a clean
clone of ``f7cfef9`` in 13.8 minutes, beside this run.
