Release 1.1
===========

Release 1.1 of Upwelling-ESU is release 1.0's top ``esu`` with a new lock
rule in the chirp tracker, made as a functional ECO on release 1.0's routed
layout. Its sign-off configuration is ``esu_eco``, with the same locked
limits as ``esu``. The partition ``esu_beam`` and its views are those of
release 1.0. Release 1.1 is commit ``8138970``, and its release run is
recorded in ``runs/release-1.1.rst``.

What changed
------------

The lock detector no longer clears its bad count on every good sample. Only
64 good samples with no bad sample among them, the run that sets
``LOCKED``, clear it, samples between the bands keep both counts, and the
loop returns to ACQUIRE at 64 bad samples instead of 256. A loop that cannot
pull in a chirp's start model, such as the first down chirp with ``ALT`` set
after reset (weakness W1), or that loses lock in mid-chirp, now returns to
ACQUIRE and locks again, within 512 samples in the tested cases. The rule,
its bound and its hazards are in :doc:`specification`, and its review is in
:doc:`design_review` (E1 to E7).

Contents
--------

==================================== =================================================
item                                 where
==================================== =================================================
RTL, testbench and case change       ``eco/lock_rule.patch``, applied by
                                     ``make eco-source`` to ``build/eco/src``
ECO scripts                          ``scripts/eco_source.py``, ``scripts/eco_cone.py``,
                                     ``flow/eco_patch.tcl``, ``flow/esu_eco/config.mk``
sign-off configuration               ``signoff/esu_eco.toml``
hand-off views and Vt census         ``handoff/esu_eco/``
GDS, final netlist, SPEF             build outputs of ``make LEVEL=esu_eco``
                                     (``build/esu_eco/``)
integration notes                    ``doc/integration.rst``, section Release 1.1
run records                          ``runs/eco-lock-rule.rst``, ``runs/release-1.1.rst``
==================================== =================================================

Release 1.0's RTL, testbench, constraints and flow scripts are unchanged,
and ``make`` still rebuilds its databases, GDS and views byte for byte.

The ECO
-------

The patched RTL is synthesized with release 1.0's script. Its netlist and
release 1.0's are compared by function, and 17 register inputs of the lock
detector change. The 37 gates that fed only those inputs are removed from
the routed database, the 43 gates of the new cone are added and placed
legally beside the tracker with every other cell locked, and the 86 nets
that they touch are routed again. Repair on extracted parasitics then added
two buffers and swapped one gate to LVT. Ports, pins, pin order, outline,
clock trees and the place of every other cell are kept, as sign-off's
``frozen`` check confirms against release 1.0's routed database.

Release run
-----------

``make signoff RELEASE=1``, run beside the locked limits from a clean
checkout of ``8138970``, rebuilt release 1.0 byte for byte, made the ECO and
gave SIGNOFF PASS at the release bars for ``esu_beam``, ``esu`` and
``esu_eco``, with every check of the project's own passing, in 43 minutes.
Release 1.0's own checks also ran on the ECO's layout, but for the reset
simulation of its final netlist (see below). The ECO's abstract equals
release 1.0's but for the header lines, and with a pin moved the comparison
fails, as it must. Later commits add release 1.2 and leave release 1.1's
sources, flow and sign-off configuration as they are, and release 1.2's run
rebuilt it byte for byte.

The figures come from the release run. Its layouts equal those of the
working build in ``runs/eco-lock-rule.rst``.

============================== ====================== ======================= ==============================
target                         limit                  release 1.1             run or record
============================== ====================== ======================= ==============================
sign-off verdict, ``esu_eco``  SIGNOFF PASS           SIGNOFF PASS            ``runs/release-1.1.rst``
setup / hold                   >= 0 ns                +0.081 / +0.009 ns      ECO sign-off
flat setup / hold              >= 0 ns                +0.055 / +0.010 ns      ECO flat timing
relock                         <= 512 samples         294 samples             ECO bench ``chirps``
cells added / removed          <= 100 / <= 50         45 / 37                 ECO sign-off (frozen)
nets rerouted                  <= 500                 129                     ECO sign-off (frozen)
start cells moved              0                      0 (1 resized in place)  ECO sign-off (frozen)
============================== ====================== ======================= ==============================

Known limits
------------

Apart from W1, the open items of release 1.0 stay open. They are the
weaknesses W2 to W4, the ``rtl`` check's random cycles (132 of the ECO's
14,473 compare points, the f0 estimator), DRC judged on the windows that
sign-off draws, the fakeram macros' typical-only views and empty layout, and
the kit's missing antenna rules. The new rule sends the loop to ACQUIRE when
the tone fades into noise, its bound of 512 samples rests on an error that
turns by more than about 11 units of 2^-12 cycle per sample, and in chirps
shorter than about 200 samples the counts carry over into the next chirp
(:doc:`specification`, lock detector).

Like release 1.0, release 1.1 can execute unknown commands after power-up
unless the chip holds ``core_rst_n`` until the scenario reset has acted
(design review I6, the erratum in :doc:`integration`). The four-state reset
simulation of the top's final netlist (``make LEVEL=esu_eco
reset-sim-netlist``) leaves the scenario side's outputs unknown, in release
1.0's netlist as in the ECO's. It is listed as a miss for both releases and
is not part of their sign-off (``runs/eco-lock-rule.rst``).

The model's unit test ``test_chirps_run_margins`` fails in the patched copy,
because the patch appends the lock cases after the chirp that the test reads
as the run's last. CI runs the model's tests on the unpatched sources only.

The surviving mutants of release 1.0's sign-off are answered in
``runs/README.rst``. Partition mutant 12 shows only for chirps longer than
the specified 65,535 samples. Mutants 97, 98, 103 and top 23 are proved
equivalent, 103 through a relation between the two copies. Partition mutant
10 proved equivalent in one of two runs of its proof, the other leaving one
helper pair undecided near the time limit, so ``make -f
tests/formal/formal.mk prove-survivors`` can fail on it. The proofs are not
part of ``make signoff``.
