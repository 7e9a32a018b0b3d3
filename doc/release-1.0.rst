Release 1.0
===========

Release 1.0 of Upwelling-ESU is the block ``esu`` with its eight hardened
``esu_beam`` partitions, routed and signed off at 900 MHz on ASAP7 without
SLVT. It was built from a clean checkout of commit ``120fd50`` by ``make
signoff RELEASE=1``, in which both levels gave SIGNOFF PASS at the release
bars and every check of the project's own passed (``runs/release-1.0.rst``).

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

Known limits
------------

No locked limit is missed and no item is pending. Open at this release are
the tracker's weaknesses W1 to W4 (:doc:`design_review`), the ``rtl`` check's
random cycles for the lanes' multipliers and the f0 estimator, DRC judged on
the windows that sign-off draws, and the fakeram macros, which have typical
timing views only and no layout. Timing near the SRAMs, drop and power are
therefore estimates.
