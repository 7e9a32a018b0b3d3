Release 1.5 sign-off run
========================

``make signoff RELEASE=1`` was run in a fresh clone of commit ``b7f3017``,
made beside the locked limits so that the ``lock`` check compared them, with
an empty build folder and 8 threads; the only other jobs on the machine were
single-thread proofs of the link handshake in its first 15 minutes. It rebuilt
releases 1.0 to 1.4, made the grade's copy, built ``esu_beam_1g`` and
``esu_1g`` from the RTL to GDS, ran sign-off at the release bars on all ten
configurations, and ran the project's own checks, with the grade's handshake
proof last. It ran for 151 minutes (2:31:19) and ended with exit status 0::

   SIGNOFF PASS esu_beam: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS esu: 32 passed; not applicable: frozen, antenna
   SIGNOFF PASS esu_eco: 33 passed; not applicable: antenna
   SIGNOFF PASS esu_eco2: 33 passed; not applicable: antenna
   SIGNOFF PASS esu_beam2: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS esu3: 32 passed; not applicable: antenna, faults
   SIGNOFF PASS esu_beam3: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS esu4: 32 passed; not applicable: antenna, faults
   SIGNOFF PASS esu_beam_1g: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS esu_1g: 32 passed; not applicable: antenna, faults

Every own check passed, and both handshake proofs gave all 18 of their tasks
as expected; F4 of release 1.4's proof took 522 s, inside its limit of
2,400 s. The checks that must fail did so: the scan, reset, Vt and spare
faults, release 1.3's sweeps and the F4 sweep fault at 1.0 GHz.

Releases 1.0 to 1.4 rebuilt byte for byte: the synthesized netlists and the
final DEF, netlist and GDS of ``esu_beam``, ``esu``, ``esu_eco``,
``esu_eco2``, ``esu_beam2``, ``esu3``, ``esu_beam3`` and ``esu4`` (32 files)
equal those of the working build, whose layouts are release 1.4's release
run's, and ``rebuilt`` passed on the committed views of all eight. The same
four files of ``esu_beam_1g`` and ``esu_1g`` equal those of the working
build recorded in ``runs/release-1.5-closure.rst`` (40 files in all), and
``record`` passed against their figures in ``runs/signoff.csv``, so the
grade's figures below are those of that closure.

Earlier run at ``5489cdb``
--------------------------

The first release run of the grade, from a clean clone of ``5489cdb`` (125
minutes, with CI beside it for 19 of them), gave SIGNOFF PASS for releases
1.0 to 1.4 and rebuilt them byte for byte, but ended with exit status 2 when
F4 of release 1.4's handshake proof gave no answer within its then limit of
900 s. PDR's time on that task under its anytime schedule follows the
machine's load (40 s alone, 824 s beside the grade's steps). The grade's
steps, run by hand in the same build, all passed. Commit ``d720ae0`` gave
release 1.4's F4 a limit of 2,400 s and changed nothing else.

Release 1.5
-----------

============================== ============================ ==============
item                           figure                       goal or limit
============================== ============================ ==============
partition power (workload)     22.35 mW (estimate)          at most 22.8
partition power outside SRAMs  8.48 mW (estimate)           at most 8.83
partition setup / hold         +61.8 / +7.3 ps              >= 0
top power (workload)           188.4 mW (estimate)          at most 193
top setup / hold               +27.7 / +8.1 ps              >= 0
static drop, top / partition   1.97% / 0.29%                2.1% / 0.4%
``frozen``, both levels        ports, pins, pin order and   kept
                               outline of release 1.4
relock samples (bench)         294                          at most 512
beam output rate (bench)       1,000 MS/s                   >= 1,000
============================== ============================ ==============

Own checks of the grade
-----------------------

======================================= ==================================================
check                                   result
======================================= ==================================================
RTL against release 1.4's               equivalent at both levels; the copy with one
                                        constant changed at each level fails
four-state reset simulation at 1.0 ns   PASS: the copy's RTL of both levels in the
                                        eleven orders, ``esu_beam_1g``'s netlist, and
                                        ``esu_1g``'s top netlist with it; the RTL with
                                        ``scen_tx_last``'s clears removed fails
link sweeps at 1.0 ns                   F2 and F4 pass (0 commands lost, F4 against
                                        13.6 ns); F4 with an 8.0 ns window fails
lockstep test against release 1.0's     LOCKSTEP PASS for ``esu_beam_1g``
partition
Vt census, all stages                   no SLVT; final RVT 74.0% (``esu_beam_1g``),
                                        81.3% (``esu_1g``)
floorplan check with the spare rules    all passed at both levels; the three spare
                                        faults fail at both levels
scan flush                              PASS at both levels
clock latency and gate enables          ``esu_beam_1g``, as in the working build
abstracts                               ``esu_beam_1g`` equal to ``esu_beam`` but for the
                                        header and name; ``esu_1g`` equal to release
                                        1.0's but for the header
flat timing, func and shift, SS and FF  ``esu_1g`` +15.8 / +8.3 ps (setup / hold at
                                        worst)
power by group                          ``esu_beam_1g`` against ``esu_beam3``,
                                        ``esu_1g`` against ``esu4``
handshake proof at the grade's clocks   all 18 tasks as expected: release 1.3's three
                                        cases fail; the seven F2 lemmas, F2, safety,
                                        F3, F4 (13.6 ns), rise and bound 125 pass;
                                        F4 at 22 steps and bound 124 fail
======================================= ==================================================

The own checks of releases 1.0 to 1.4 ran as in release 1.4's run and
passed. In the F4 sweep at 1.0 GHz the ports reopened 112 to 115
``core_clk`` cycles after a core reset alone, against 112 to 114 in release
1.4's sweep at 900 MHz in the same run.

Added after the run
-------------------

Commit ``0514e91`` adds ``handshake-1.5-free`` to ``prove-handshake-1.5``:
safety on the grade's copy with free clocks that toggle at least once every
four steps, so either clock may run up to four times as fast as the other,
which covers the ratio of 3.2. It was not part of this run. Run on its own in
the working build: release 1.5's RTL PASS (safety proved, 100 s), release
1.1's RTL FAIL at step 20 as it must (the take and respond enables open
before a completed handshake).

CI
--

CI failed from a clean clone of ``5489cdb``: with the partition's placement
moved to the grade, nothing made the kit copy before the lockstep test read
its cell models. Commit ``f5acdd3`` makes it first and changes nothing else,
and CI passed from a clean clone of it in 19.0 minutes, beside the run at
``5489cdb``.
