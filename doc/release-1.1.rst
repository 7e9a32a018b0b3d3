Release 1.1
===========

Release 1.1 of Upwelling-ESU is release 1.0's top ``esu`` with a new lock
rule in the chirp tracker, made as a functional ECO on release 1.0's routed
layout. Its sign-off configuration is ``esu_eco``, with the same locked
limits as ``esu``. The partition ``esu_beam`` and its views are those of
release 1.0. The release run is recorded in ``runs/release-1.1.rst``.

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

Known limits
------------

Apart from W1, the open items of release 1.0 stay open. They are the
weaknesses W2 to W4, the ``rtl`` check's random cycles, DRC judged on the windows that sign-off draws,
the fakeram macros' typical-only views and empty layout, and the kit's
missing antenna rules. The new rule sends the loop to ACQUIRE when the tone
fades into noise, its bound rests on an error that turns by more than about
11 units of 2^-12 cycle per sample, and in chirps shorter than about 200
samples the counts carry over into the next chirp. The four-state reset
simulation of the top's final netlist leaves the scenario side's outputs
unknown, in release 1.0's netlist as in the ECO's, and is listed as a miss
(``runs/eco-lock-rule.rst``).
