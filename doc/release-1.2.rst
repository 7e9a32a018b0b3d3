Release 1.2
===========

Release 1.2 of Upwelling-ESU is release 1.1's top ``esu`` with a new
power-up rule for the scenario link's handshake, made as a functional ECO on
release 1.1's routed layout. Its sign-off configuration is ``esu_eco2``, with
the same locked limits as ``esu``. The partition ``esu_beam`` and its views
are those of release 1.0. Release 1.2 is commit ``71cb944``, and its release
run is recorded in ``runs/release-1.2.rst``.

What changed
------------

In releases 1.0 and 1.1 the core side could take the scenario side's
power-up acknowledge as the answer to its request, leave the command FIFO's
write pointer uncleared and execute the FIFO's unknown words as commands
(design review I6, the erratum in :doc:`integration`). In release 1.2 the
core side reads neither handshake bit for 32 cycles after its reset, opens
only after both bits have stayed low for 32 cycles, and requests again,
without draining, when the scenario side starts again; the scenario side
releases only once it sees the core side's pointers at 0. The rule, its
bound and its costs are in :doc:`specification`, its review in
:doc:`design_review` (F1 to F7), and its proof in :doc:`verification`. The
rule is proved on the RTL from an unconstrained power-up state, its
completion bound of 128 ``core_clk`` cycles included (``make -f
tests/formal/formal.mk prove-handshake``), and the proof fails on release
1.1's RTL with the review's case.

Contents
--------

==================================== =================================================
item                                 where
==================================== =================================================
RTL, testbench and case change       ``eco/link_handshake.patch``, applied after
                                     ``eco/lock_rule.patch`` by ``make eco2-source``
                                     to ``build/eco2/src``
ECO scripts                          ``scripts/eco_stack.py``, ``scripts/eco_netlist.py``,
                                     ``scripts/eco_cone.py``, ``flow/eco_patch.tcl``,
                                     ``flow/esu_eco2/config.mk``
proof                                ``tests/formal/handshake.py``,
                                     ``tests/formal/handshake/``, target
                                     ``prove-handshake`` of ``tests/formal/formal.mk``
sign-off configuration               ``signoff/esu_eco2.toml``
hand-off views and Vt census         ``handoff/esu_eco2/``
GDS, final netlist, SPEF             build outputs of ``make LEVEL=esu_eco2``
                                     (``build/esu_eco2/``)
integration notes                    ``doc/integration.rst``, section Release 1.2
run records                          ``runs/eco-link-handshake.rst``,
                                     ``runs/release-1.2.rst``
==================================== =================================================

The RTL, patches, testbench, constraints, flow scripts and sign-off
configurations of releases 1.0 and 1.1 are unchanged, and ``make`` still
rebuilds their databases, GDS and views byte for byte.

The ECO
-------

The doubly patched RTL is synthesized with release 1.0's script. Its netlist
is compared by function with release 1.1's routed netlist, whose gate names
are the database's, after its scan lockup latches are bypassed and its scan
ports tied low as synthesis writes them; that netlist has the same logic as
release 1.1's synthesized one. 27 register inputs change: the core
controller's state, count and request, the scenario controller's state and
acknowledge, and the core side's two FIFO pointers. The 42 gates that fed
only those inputs are removed, the 59 gates of the new cone are added under
the prefix ``eco2_`` and placed legally in the west region beside the link
logic with every other cell locked (largest move 0.7 um), and the 159 nets
that they touch are routed again. Repair on extracted parasitics then added
two buffers. No register was added, so the clock trees and scan chains are
those of release 1.1, as sign-off's ``frozen`` check confirms against release
1.1's routed database.

Release run
-----------

``make signoff RELEASE=1``, run beside the locked limits from a clean
checkout of ``71cb944``, rebuilt releases 1.0 and 1.1 byte for byte, made the
second ECO and gave SIGNOFF PASS at the release bars for ``esu_beam``,
``esu``, ``esu_eco`` and ``esu_eco2``, with every check of the project's own
passing, in 58 minutes. Sign-off plants release 1.1's handshake under
release 1.2's bench and sees gate simulation fail. The four-state reset
simulation of the top's final netlist, with the resets in three orders, is
part of the run from this release on. CI passed from a clean checkout of the
same commit in 11.1 minutes. Later commits change only documents, run
records and the handshake proof in ``tests/formal``, whose completion bound
is now proved in two parts.

The figures come from the release run and the ECO's record.

============================== ====================== ======================= ==============================
target                         limit                  release 1.2             run or record
============================== ====================== ======================= ==============================
sign-off verdict, ``esu_eco2`` SIGNOFF PASS           SIGNOFF PASS            ``runs/release-1.2.rst``
setup / hold                   >= 0 ns                +0.078 / +0.009 ns      ``runs/release-1.2.rst``
flat setup / hold              >= 0 ns                +0.055 / +0.010 ns      ``runs/release-1.2.rst``
cells added / removed          <= 100 / <= 60         61 / 42                 ``runs/eco-link-handshake.rst``
nets rerouted                  <= 500                 212                     ``runs/eco-link-handshake.rst``
============================== ====================== ======================= ==============================

Known limits
------------

The open items of release 1.1 stay open: the weaknesses W2 to W4, the
``rtl`` check's random cycles, DRC judged on the windows that sign-off draws,
the fakeram macros' typical-only views and empty layout, and the kit's
missing antenna rules. The rule needs both resets low while the clocks start
(F1). Commands received in the 32 cycles before the core side opens are lost
if a scenario reset lands in them (F2). On the edge where a core reset acts
the executor can still take a command or write a response (F3), and a core
reset that acts just after ``c_req`` falls can open the scenario ports for a
cycle (F4), as in releases 1.0 and 1.1. The four-state reset simulation of
release 1.2's final netlist passes with the resets in every tested order. If
the core reset falls more than 9 cycles after the scenario's, the scenario
side reads a ``c_req`` that no reset has set, and the gates keep it unknown.
The proof covers those orders in two states.

The model's unit test ``test_chirps_run_margins`` fails in the copy with both
patches, as in release 1.1's copy. The surviving mutants and their proofs
stand as in release 1.1 (``runs/README.rst``).
