Release 1.0
===========

Release 1.0 of Upwelling-ESU is the block ``esu`` with its eight hardened
``esu_beam`` partitions, routed and signed off at 900 MHz on ASAP7 without
SLVT. It was built from a clean checkout of commit ``120fd50`` by ``make
signoff RELEASE=1``, in which both levels gave SIGNOFF PASS at the release
bars and every check of the project's own passed (``runs/release-1.0.rst``).
Releases 1.1 to 1.3 leave its RTL, testbench, constraints and flow scripts
unchanged, and the release run of each rebuilt its databases, GDS and views
byte for byte.

Contents
--------

==================================== =================================================
item                                 where
==================================== =================================================
RTL, frozen at ``dd7e7aa``           ``rtl/``, file list in ``design.json``
constraints, both levels             ``constraints/esu.sdc``, ``constraints/esu_beam.sdc``
hand-off views and Vt census         ``handoff/esu/``, ``handoff/esu_beam/``
GDS, final netlists, SPEF            build outputs of ``make`` (``build/<level>/``)
integration notes                    ``doc/integration.rst``
sign-off configuration and limits    ``signoff/``
run records                          ``runs/``
==================================== =================================================

Changes since the first sign-off
--------------------------------

The design, its RTL and its layouts are those of the first sign-off (commit
``6112a6c``); the placed, routed and final layouts of both levels are byte
for byte the same. What changed is around them:

* An ECO stage on the routed database, between detailed route and fill. It
  passes both levels on unchanged at this release, and was shown repairing
  hold and setup misses at raised margins (``runs/eco-stage.rst``).
* One scan stitching script for both levels.
* The Vt census of the final netlist and layout, the utilization of the
  top's own regions in the floorplan check, and clock insertion delay and
  skew across the hierarchy in flat timing.
* Hand-off copies under ``handoff/`` with ``rebuilt`` in sign-off, and the
  constraints of each mode.
* The bench run ``delays`` gained a segment with a slope estimate whose low
  bits are set, which catches a mutant of the seed multiplier that survived
  the first sign-off.

Release run
-----------

The release run was made beside the locked limits from a clean checkout of
``120fd50``, with an empty build folder, and took 32 minutes. It built the
partition to GDS and judged it, then built the top on the partition's views
and judged it on the partition's GDS, with nothing open. The project's own
checks passed: the Vt census of the synthesized, placed and final netlists
and layouts, the floorplan check, the scan flush of every chain, the
four-state reset simulation of the RTL and of the partition's netlist, and
flat timing across both levels in every mode at SS and FF. Each of them was
also seen to fail on a planted bad input.

Figures come from this run unless a row names another record in ``runs/``.
Drop and power rest on the SRAMs' typical-only views and are estimates.

============================== ====================== ======================= ==============================
target                         limit                  release 1.0             run or record
============================== ====================== ======================= ==============================
sign-off verdict, both levels  SIGNOFF PASS           SIGNOFF PASS            ``runs/release-1.0.rst``
partition setup, SS, func      >= 0 ns                +0.068 ns               partition sign-off
partition hold, all corners    >= 0 ns                +0.011 ns               partition sign-off
partition static drop          <= 0.5%                0.41% (estimate)        partition sign-off
top setup, SS, func            >= 0 ns                +0.081 ns               top sign-off
top hold, all corners          >= 0 ns                +0.009 ns               top sign-off
flat setup / hold, SS and FF   >= 0 ns                +0.054 / +0.010 ns      flat timing
top static drop, VDD / VSS     <= 2.0%                1.74% / 0.91% (est.)    top sign-off
DRC, LVS, routing, both levels clean                  clean                   both sign-off runs
partition outline              10,620 to 10,621 um²   73.386 x 144.72 um,     partition sign-off (goal)
                                                      10,620.4 um²
partition cells                about 26,000           28,052                  ``runs/targets_sizing.rst``
top cells                      about 17,000           17,955                  top sign-off (synthesis)
top's own regions              at most 55% each       26.3% (west region)     floorplan check
channels between columns       <= 10 um               4.374 um                floorplan check
core_clk insertion, SS         n/a                    323 to 409 ps           flat timing
core_clk skew, both levels     n/a                    85.7 ps SS, 66.5 ps FF  flat timing
SLVT instances                 0                      0 at both levels        Vt census, every stage
RVT share, final layouts       >= 30%                 78.3% / 84.1%           Vt census, final
beam output rate               >= 900 MS/s            900.1 MS/s              bench ``workload``
active targets                 >= 24                  40                      bench ``workload``
power, workload at 900 MHz     about 135 mW planned   214 mW (estimate)       top sign-off
mutants caught, top            26 of 30, 14 of 20     29 of 30, 20 of 20      top sign-off
mutants caught, partition      26 of 30, 14 of 20     28 of 30, 17 of 20      partition sign-off
============================== ====================== ======================= ==============================

The top's own regions are the west region, the center channel, the north,
south and east strips and the column channels. The die's utilization of
80.1% counts the eight partitions. Insertion delay is the arrival at the
register clock pins of both levels in flat timing, and the table of each
group is in ``runs/release-1.0.rst``.

The locked limits give ``cells`` = 52,000 for the partition and 34,000 for
the top, twice the specification's estimates of 26,000 and 17,000.
``TARGETS`` was set against the specification's figure
(``runs/targets_sizing.rst``), and the size check passes against either.

Known limits
------------

No locked limit is missed and no item is pending. Open at this release are
the tracker's weaknesses W1 to W4 (:doc:`design_review`), and the ``rtl``
check, which proves most registers but compares the lanes' multipliers and
the f0 estimator over 20,000 random cycles. DRC is judged on the windows
that sign-off draws, 36 of 120 in the partition and 231 of 1,155 at the top.
The kit has no layout for the fakeram macros, which are empty cells in the
GDS and black boxes at their LEF pins for DRC and LVS, and they have typical
timing views only. Timing near the SRAMs, drop and power are therefore
estimates. The kit has no antenna rules, so the antenna check has nothing to
judge at either level.

Found after the release, and corrected by release 1.2: the core side can
execute unknown commands after power-up unless the chip holds
``core_rst_n`` until the scenario reset has acted (design review I6, the
erratum in :doc:`integration`).
