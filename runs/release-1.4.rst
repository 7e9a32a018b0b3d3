Release 1.4 sign-off run
========================

``make signoff RELEASE=1`` was run in a fresh clone of commit ``f867982``,
made beside the locked limits so that the ``lock`` check compared them, with
an empty build folder and 8 threads. It rebuilt releases 1.0 to 1.3, made
the copy with the four patches, built ``esu_beam3`` and ``esu4`` from the RTL
to GDS, ran sign-off at the release bars on all eight configurations, and
ran the project's own checks, the handshake proof last. It took 128 minutes
(with four mutant proofs running beside it for the first 60) and ended with
exit status 0. Every configuration gave SIGNOFF PASS and every own check
passed::

   SIGNOFF PASS esu_beam: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS esu: 32 passed; not applicable: frozen, antenna
   SIGNOFF PASS esu_eco: 33 passed; not applicable: antenna
   SIGNOFF PASS esu_eco2: 33 passed; not applicable: antenna
   SIGNOFF PASS esu_beam2: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS esu3: 32 passed; not applicable: antenna, faults
   SIGNOFF PASS esu_beam3: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS esu4: 32 passed; not applicable: antenna, faults

Releases 1.0 to 1.3 rebuilt byte for byte: the synthesized netlists and the
final DEF, netlist and GDS of ``esu_beam``, ``esu``, ``esu_eco``,
``esu_eco2``, ``esu_beam2`` and ``esu3`` (24 files) equal those of release
1.3's release run, and ``rebuilt`` passed on the committed views of all six.
The same four files of ``esu_beam3`` and ``esu4`` equal those of the working
build recorded in ``runs/release-1.4-respin.rst`` and of the first run
below, and ``record`` passed against their figures in ``runs/signoff.csv``.

The last step, ``make -f tests/formal/formal.mk prove-handshake-1.4``, gave
all 18 tasks as expected: the review's cases F2, F3 and F4 fail on release
1.3; on release 1.4 the seven F2 lemmas, F2, safety, F3, F4 (N window),
rise and bound 128 pass, and F4 at 18 steps and bound 112 fail, as they
must.

First run, at ``ad97edb``
~~~~~~~~~~~~~~~~~~~~~~~~~

The same command from a fresh clone of ``ad97edb`` (129 minutes) gave the
same eight verdicts and the same files, and every own check passed but the
last: F2 was then a single PDR property, which gave no answer within its
900 s, so the run ended with exit status 2::

   handshake f2 on build/eco4/src/rtl: NO ANSWER
   handshake f2: NOT as expected (pass expected)
   make: *** [tests/formal/formal.mk:65: prove-handshake-1.4] Error 2

Commit ``7fc72d6`` proves F2 through seven lemmas and changes nothing else
that the run builds; the run above includes it.

Release 1.4
-----------

============================== ============================ ==============
item                           figure                       goal or limit
============================== ============================ ==============
partition power (workload)     20.09 mW (estimate)          at most 21.0
partition power outside SRAMs  7.569 mW (estimate)          at most 7.571
partition setup / hold         +84.4 / +9.6 ps              >= 0
top power (workload)           169.66 mW (estimate)         at most 177
top setup / hold               +93.5 / +8.0 ps              >= 0
``frozen``, both levels        ports, pins, pin order and   kept
                               outline of release 1.3
relock samples (bench)         294                          at most 512
beam output rate (bench)       900.1 MS/s                   >= 900
============================== ============================ ==============

Own checks
----------

======================================= ==================================================
check                                   result
======================================= ==================================================
lockstep tests against release 1.0's    LOCKSTEP PASS for ``esu_beam2`` and
partition                               ``esu_beam3``; with the planted late enable
                                        LOCKSTEP FAIL, as it must
link sweeps                             F2 and F4 pass on release 1.4 (0 commands lost);
                                        on release 1.3 F2 loses 2,015 commands in 672
                                        runs and F4 15 in 15, as they must
Vt census, all stages                   no SLVT; final RVT 77.9% (``esu_beam3``), 83.6%
                                        (``esu4``)
floorplan check with the spare rules    all passed at both levels; the three spare
                                        faults fail at both levels
scan flush                              PASS: ``esu_beam3`` 2 x 2,004; ``esu4`` 12,024,
                                        11,878, 11,731 and 999
four-state reset simulation             PASS: the copy's RTL of both levels,
                                        ``esu_beam3``'s netlist, and ``esu4``'s top
                                        netlist with it in the eleven orders
clock latency and gate enables          ``esu_beam3`` as in
                                        ``runs/release-1.4-respin.rst``
abstracts                               ``esu_beam3`` equal to ``esu_beam`` but for the
                                        header and name; ``esu4`` equal to release
                                        1.0's but for the header
flat timing, func and shift, SS and FF  ``esu4`` +59.4 / +8.17 ps (setup / hold at
                                        worst)
power by group                          ``esu_beam3`` against ``esu_beam2``, ``esu4``
                                        against ``esu3``, as in the respin record
spare reach near earlier ECOs           5 and 7 groups within 30 um of the registers
                                        that releases 1.1 and 1.2 changed
planted faults of releases 1.0 to 1.3   each failed its check, as in release 1.3's run
handshake proof                         all 18 tasks as expected (at ``ad97edb`` F2
                                        was undecided, see above)
======================================= ==================================================

CI passed from a clean clone of ``b52efdb`` in 18.2 minutes, with the
release run and the proofs on the same machine, and from a clean clone of
``ebb6b3f`` in 13.3 minutes. After the release run, CI passed from a clean
clone of ``bf1dfbc`` in 14.1 minutes, with four mutant proofs beside it.
