Release 1.6 sign-off run
========================

``make signoff RELEASE=1`` was run in a fresh clone of commit ``1db640c``,
made beside the locked limits so that the ``lock`` check compared them, with
an empty build folder and 8 threads, on a machine with no earlier build. CI
ran beside it twice, in its first 40 minutes. It rebuilt releases 1.0 to 1.5,
made the copies of release 1.6, built ``esu4_metal`` and ``esu_1g_metal`` by
their metal-only ECO stage on the final tops of releases 1.4 and 1.5, ran
sign-off at the release bars on all twelve configurations, and ran the
project's own checks. It ran for 174 minutes (2:54:20), with at most 7.6 GB
resident, and ended with exit status 0::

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
   SIGNOFF PASS esu4_metal: 32 passed; not applicable: antenna, faults
   SIGNOFF PASS esu_1g_metal: 32 passed; not applicable: antenna, faults

Every own check passed. Both handshake proofs gave all their tasks as
expected, 18 for release 1.4 and 20 for release 1.5, whose free-clock safety
task (``handshake-1.5-free``, 74 s) and its release 1.1 control ran in a
release run for the first time; F4 of release 1.4 took 84 s. The checks
that must fail did so: the scan, reset, Vt, spare and used-spare faults, the
four planted GDS changes (three fail, the wire-only one passes), release
1.3's sweeps, the F4 sweep fault at 1.0 GHz, and release 1.6's loss-of-lock
tests on release 1.5's RTL and on the netlists of ``esu4`` and ``esu_1g``.

Rebuilt levels
--------------

The build folders of release 1.5's run and of the working build were not on
this machine, so no file of this run was compared with them. ``rebuilt``
passed on the committed hand-off views of all twelve levels (abstracts,
Liberty views at SS, TT and FF, constraints, Vt census and spare lists), and
``record`` passed against every figure of ``runs/signoff.csv``, which holds
the working build's figures of the two ECO levels. Their timing and power
are therefore those of ``runs/release-1.6-eco.rst``:

==================================== ==================== ====================
figure                               ``esu4_metal``       ``esu_1g_metal``
==================================== ==================== ====================
setup slack, SS                      +93.52 ps            +27.62 ps
hold slack, worst (FF)               +8.01 ps             +8.15 ps
flat timing, SS setup / FF hold      +58.86 / +8.17 ps    +15.75 / +8.26 ps
power, workload (estimate)           169.662 mW           188.386 mW
static drop, worst rail              1.75%                1.97%
cells added, removed, resized, moved 0                    0
nets routed again                    27                   27
scan chain 2                         11,733 flops         11,733 flops
GDS against the release              no base layer,       no base layer,
                                     11 routing layers    11 routing layers
==================================== ==================== ====================

``runs/release-1.6-layouts.sha256`` holds the checksums of the synthesized
netlist and the final DEF, netlist and GDS of each of the twelve levels (48
files) as this run built them, so that a later build can be compared with
``sha256sum -c``.

Later commits
-------------

The commits after ``1db640c`` change documents, the README and CI's order
only. After them, ``make LEVEL=<level> all`` in the same build for the ten
levels from ``esu_eco`` to ``esu_1g_metal`` wrote the patched copies again
(their documents changed), ran no synthesis or layout step, and left all 48
files equal to the checksums above.

Not checked
-----------

* No byte comparison with release 1.5's run or with the working build, whose
  files are gone; the equal views and figures stand in for it.
* Open items of releases 1.4 to 1.6 stand as their release notes list them.
