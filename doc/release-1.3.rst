Release 1.3
===========

Release 1.3 of Upwelling-ESU revises the beam partition for power as the
cell ``esu_beam2``, laid out anew at release 1.0's outline, macro column and
pins, and places it in release 1.2's routed top, which becomes ``esu3``.
Its sign-off configurations are ``esu_beam2`` and ``esu3``, with the locked
limits of ``esu_beam`` and ``esu``. Release 1.3 is commit ``f7cfef9``, and
its release run is recorded in ``runs/release-1.3.rst``.

What changed
------------

Each SRAM macro of the partition is now clocked through a clock gate in its
wrapper, enabled by the macro's own ``ce_in`` and open in reset and in scan
shift like the registers' gates. The command word's 43 registers at the
partition pins are clocked through a gate opened by ``bc_cmd_valid``.
Function, cycle timing at the ports, pins, outline and throughput are
unchanged. The lockstep test finds no difference from release 1.0's
partition over 1,000,000 cycles, and the bench's beam rate is 900.1 MS/s.
The rule is in :doc:`specification` (clock gates of release 1.3), the
reviews in :doc:`design_review` (P1 to P3, Q1 to Q14), the tests in
:doc:`verification` and the notes for a chip team in :doc:`integration`.

Contents
--------

==================================== =================================================
item                                 where
==================================== =================================================
RTL and testbench change             ``eco/partition_power.patch``, applied after
                                     ``eco/lock_rule.patch`` and
                                     ``eco/link_handshake.patch`` by
                                     ``make eco3-source`` to ``build/eco3/src``
                                     (``scripts/eco_stack.py``)
partition flow                       ``flow/esu_beam2/`` (settings, macros, pins,
                                     grid), ``flow/cts_memory_gates.tcl``
top flow                             ``flow/swap_partitions.tcl``,
                                     ``flow/esu3/config.mk``
clock latency and power by group     ``flow/clock_latency.tcl``,
                                     ``scripts/power_groups.py``
tests                                ``tb/memory_gate/esu_beam2_lockstep_tb.sv``,
                                     ``tests/memory_gate/memory_gate.mk``,
                                     ``scripts/rename_modules.py``,
                                     ``tests/faults/memory_gate_late_enable.patch``,
                                     ``tests/faults/power_groups_bad.py``
sign-off configurations              ``signoff/esu_beam2.toml``, ``signoff/esu3.toml``
hand-off views and Vt census         ``handoff/esu_beam2/``, ``handoff/esu3/``
GDS, final netlists, SPEF            build outputs of ``make LEVEL=esu_beam2`` and
                                     ``make LEVEL=esu3``
integration notes                    ``doc/integration.rst``, section Release 1.3
run records                          ``runs/power-revision.rst``,
                                     ``runs/release-1.3.rst``
==================================== =================================================

The RTL, patches, testbench, constraints, flow scripts and sign-off
configurations of releases 1.0 to 1.2 are unchanged. ``scripts/eco_stack.py``
now also rebases the paths of a design description that a later patch adds
(``designs/esu_beam2.json``). Release 1.0's clock
tree step ``flow/cts.tcl`` is kept, and ``CTS_SCRIPT`` selects the step of
each level.

The layout
----------

The partition is built from the patched RTL with release 1.0's settings
(``flow/esu_beam2/config.mk`` includes ``flow/esu_beam/config.mk``), outline
of 73.386 x 144.72 um and macro column. Every signal pin is placed from
release 1.0's committed abstract ``handoff/esu_beam/esu_beam.lef``
(``flow/esu_beam2/pins.tcl``). ``make partition-abstract`` requires the two
abstracts to agree but for their headers and cell names, and
``partition-abstract-fault``, with one pin moved, must fail.

Release 1.0's floorplan log reports rails beside each list bank without a
via up::

   [WARNING PDN-0257] Rails beside macro u_target_list.u_bank_a.u_macro have no via up over two pitches of the straps: VSS (50.0400, 93.9510) - (61.7760, 93.9690) on M2 (1 in all).

and the same for bank B at ``VSS (50.0400, 7.5510) - (72.3060, 7.5690)``.
``flow/esu_beam2/pdn.tcl`` narrows the SRAM grid's halo to the north and
south from 1.08 to 0.54 um, while the rows are still cut at 1.08 um
(``MACRO_ROWS_HALO_Y``), so the core's M5 straps reach the rails of the first
row beside each macro and give them vias up. The floorplan log of
``esu_beam2`` has no PDN-0257 warning, the abstract is unchanged by the fix,
and sign-off's ``ir`` passes.

The memory clock step ``flow/cts_memory_gates.tcl`` takes each memory's
clock gate off the clock before the tree is built, and builds the register
tree with leaf clusters of 45 um (``CTS_CLUSTER_DIAMETER``). Without that
bound the tree came out a level deeper, at 264 to 271 ps against release
1.0's 231 to 238 ps at SS in the step. The step then measures the delay
through gate and buffer with the gate on the root, tries the eight tree nets
whose arrival suits that delay, and keeps the one that brings the macro's
clock nearest the registers' median at SS on placement parasitics. Gate and
a BUFx12 are placed beside the macro's clock pin, the buffer 3.0 um west of
the pin and the gate 1.5 um further. The step's log puts the macros' clocks
+3.4 ps (history), +1.9 ps (bank A) and +1.2 ps (bank B) from the
registers' median, with a tree latency of 236.7 to 242.6 ps (release 1.0:
230.7 to 237.6 ps) at a depth of 5 to 6.

The tree builder moves clock gates to their registers, which stretched one
``scan_en`` net to 66 um behind an INVxp33, with a slew of 458 ps at SS
against a limit of 320 ps. Each scan enable driver of a net longer than
20 um (``SCAN_ENABLE_WIRE``) is now made at least x4. The ``scan_en`` tree is
set dont_touch, because later repair sees its nets as constant and would
shrink it, and ``repair_design`` runs once with the case on ``scan_en``
lifted.

Placement pulls the input ports' buffers toward their loads, which left
wires of up to 57 um on the ports. The partition's timing views carry such a
wire as pin capacitance, and the top had to drive it: on a layout without the
fix the top's ECO stage added 10 buffers and resized 13 cells. The memory
clock step now first puts each input's only buffer back beside its pin, and
the largest input pin capacitance is 0.70 fF (release 1.0: 4.25 fF).

``esu3`` starts from release 1.2's routed top before fill
(``build/esu_eco2/5_3_eco.odb``). ``flow/swap_partitions.tcl`` changes the
master of the eight partitions from ``esu_beam`` to ``esu_beam2`` in place.
The ECO stage found nothing below its margins and wrote the database
unchanged, at a setup slack of +63.5 ps and a hold slack of +10.2 ps, and
fill, the final stage, GDS and views follow.

Figures
-------

The partition figures of releases 1.0 and 1.3 are those of their sign-off
runs in ``runs/signoff.csv``, the top's are compared with release 1.2's, and
the flat figures come from ``make LEVEL=esu3 flat-timing``. Power figures are
estimates on the SRAM placeholder views (``runs/power-revision.rst``).

=================================== ================ ================= ==================
figure                              before           release 1.3       goal or limit
=================================== ================ ================= ==================
partition power                     25.73 mW         19.98 mW          at most 21.0 mW
partition power outside the macros  7.571 mW         7.459 mW          at most 7.571 mW
SRAM clock pins, three macros       7.2637 mW        1.6268 mW         n/a
partition setup, func, SS           +67.8 ps         +45.9 ps          >= 0
partition hold, worst corner        +11.4 ps         +11.5 ps          >= 0
partition cells (synthesis)         28,052           28,134            n/a
partition cell area                 3,808.7 um²      3,820.5 um²       n/a
partition die                       10,620.4 um²     10,620 um²        release 1.0's
beam output rate (bench)            900.1 MS/s       900.1 MS/s        >= 900 MS/s
lockstep mismatches                 n/a              0                 0
flat setup, func, SS                +55.0 ps         +38.2 ps          >= 0
flat hold, func, FF                 +10.25 ps        +10.25 ps         >= 0
partition insertion delay, FF       233.9 ps         237.4 ps          rise <= 30.7 ps
partition insertion delay, SS       381.3 ps         389.6 ps          n/a
top power                           214.3 mW         168.3 mW          at most 177 mW
=================================== ================ ================= ==================

Sign-off of ``esu_beam2`` gives SIGNOFF PASS with 29 checks passed and
frozen, antenna, levels and faults not applicable. Sign-off of ``esu3``
gives SIGNOFF PASS with 31 checks passed and antenna and faults not
applicable; its ``frozen`` check passes all 27 items against release 1.2's
final top, every routing and via layer included, with the eight partition
instances as the only exception, and its top setup and hold slacks are
release 1.2's (+77.9 and +9.4 ps).

Release run
-----------

``make signoff RELEASE=1``, run beside the locked limits from a clean
checkout of ``f7cfef9``, rebuilt releases 1.0 to 1.2 byte for byte, built
``esu_beam2`` and ``esu3``, and gave SIGNOFF PASS at the release bars for
``esu_beam``, ``esu``, ``esu_eco``, ``esu_eco2``, ``esu_beam2`` and ``esu3``,
with every check of the project's own passing, in 75 minutes
(``runs/release-1.3.rst``). Release 1.3 adds three checks of its own: the
lockstep test against release 1.0's partition, the clock latency at the SRAM
pins and registers, and the power by instance group. The lockstep test and
the power by group are seen to fail on planted bad inputs, while the clock
latency report judges nothing. CI passed from a clean checkout of
``f7cfef9`` in 13.8 minutes with none of its steps dropped. ``esu3`` has no
CI step, since it needs the routed partition and release 1.2's routed top.
Later commits change only documents and run records.

Open items
----------

The power saving is an estimate on the SRAM placeholder view, which charges
every clock edge whatever ``ce_in`` is and has no access energy. Nearly all
of it removes a charge that only this view makes, and it must be derived
again from the real macro before a chip budgets with it
(:doc:`integration`, power of release 1.3).

The reviewer's low findings are left as stated. After scan test the macros'
contents are undefined until the clearing pass after reset (Q7). After
power-up each macro sees one access with unknown controls at edge 5, and the
history is written at an unknown address until the first chirp start (Q10).
The memory clock step matches the SS arrival on placement parasitics only,
and the FF offsets of the macros from the registers' median, which range
from -5.0 to +0.7 ps, are measured, not set (Q11). Hold at the macro pins
rests on the typical-only macro view (Q9).

A clock gate on ``held_word`` was tried and dropped, since it failed the
lockstep test with ``scan_en`` high, so that register keeps release 1.0's
enable.

The open items of release 1.2 stay open: the weaknesses W2 to W4, the
``rtl`` check's random cycles, DRC judged on the windows that sign-off draws,
the fakeram macros' typical-only views and empty layout, the kit's missing
antenna rules, the handshake findings F1 to F4, the surviving mutants
(``runs/README.rst``), and the model's unit test ``test_chirps_run_margins``,
which fails in the copy with the three patches (``build/eco3/src``) as in
the copies of releases 1.1 and 1.2.
