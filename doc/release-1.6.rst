Release 1.6
===========

Release 1.6 of Upwelling-ESU adds a sticky loss-of-lock status bit,
``LOCK_LOST`` (``TRACKER`` bit 4, cleared by ``CLEAR`` bit 4), to both speed
grades. Before it a host saw a loss of lock only while ``LOCKED`` was low, for
113 to 160 samples in the bench's relock windows, so one that polled less
often than about every 80 samples could miss that some echoes were
synthesized from an unlocked model. The change is a metal-only ECO of each
grade's final top: ``esu4_metal`` on release 1.4 (900 MHz) and
``esu_1g_metal`` on release 1.5 (1.0 GHz). Every cell, fill cell and clock
tree cell keeps its place and master, and only wires and vias change, so the
masks of every base layer are reused. Releases 1.0 to 1.5 are unchanged.

What changed
------------

The function is specified in :doc:`specification` (loss-of-lock status) and
:doc:`interface`. The bit is set in the cycle after ``LOCKED`` falls other
than by a core reset, an event and a clear in one cycle leave it set, and a
status read that follows a ``CLEAR`` returns it cleared. It reports the lock
detector's verdict with its latency: a loss in a chirp's last 64 usable
samples is flagged in a later chirp, or not at all if the next chirp pulls in
first, so a host that finds the bit set also discards the chirp before the
one in which it was set (design review M4).

In the RTL copies the command executor gains two registers, the set and
clear terms and one term of the status read. In the layouts these are 10
spare gates and 2 spare flops of the top's west region, the flops stitched
into scan chain 2 (M2). The floorplan check and the hand-off spare lists read
the list of used spares (M1), and only the 27 nets that the patch touches
were routed again, with every other net held (M3). Both levels give SIGNOFF
PASS at the release bars and pass every own check in the release run of
``1db640c`` (``runs/release-1.6.rst``), which rebuilt releases 1.0 to 1.5
with them.

Mask layers
-----------

The GDS of each grade differs from its release's on these layers alone
(``make LEVEL=<level> gds-layers``), the same in both grades:

=================== ==========================================================
changed             M1, V1, M2, V2, M3, V3, M4, V4, M5, V5, M6
unchanged           every base layer, V0, V6, M7, V7, M8, V8, M9, V9, Pad
=================== ==========================================================

New wiring stays on M2 to M4. V4, M5, V5 and M6 change only where two nets
that the patch taps lost the release's wiring on them.

Contents
--------

==================================== =================================================
item                                 where
==================================== =================================================
RTL and model patches                ``eco/lock_lost.patch``, ``eco/lock_lost_model.patch``,
                                     after release 1.4's patches (``make
                                     eco6-source``) and after release 1.5's (``make
                                     eco7-source``)
tests                                ``tests/lock_lost/`` (seven tests on both RTL
                                     copies and both ECO netlists, each failing on
                                     release 1.5)
ECO stage                            ``scripts/eco_spares.py``, ``flow/metal_eco.tcl``,
                                     ``scripts/def_splice.py``,
                                     ``flow/metal_eco_load.tcl``
levels                               ``flow/esu4_metal/``, ``flow/esu_1g_metal/``
checks                               ``scripts/check_floorplan.py --used-spares``,
                                     ``scripts/gds_layers.py``, ``make
                                     metal-equivalence metal-abstract``
sign-off configurations              ``signoff/esu4_metal.toml``, ``signoff/esu_1g_metal.toml``
hand-off views, Vt census, spares    ``handoff/esu4_metal/``, ``handoff/esu_1g_metal/``
==================================== =================================================

The locked testbench is unchanged. In the copies, the model's patch writes
the cases again, and the ``chirps`` case expects bit 4 set in 57 of its 73
``TRACKER`` reads. Shared scripts gained options whose defaults leave earlier
releases' results as they were: ``--used-spares`` in the floorplan check and
the spare list, ``--registers`` in ``scripts/eco_netlist.py``, and the
capture registers' line in ``flow/clock_latency.tcl`` where a level sets
``REFERENCE_CAPTURE``. The scan chain script exempts a spare flop only while
its D, SI and SE are on one tie net.

Figures
-------

From the release run (``runs/release-1.6.rst``), whose figures equal those of
``runs/release-1.6-eco.rst``. Power and drop are estimates on the SRAM views.

==================================== ==================== ====================
figure                               ``esu4_metal``       ``esu_1g_metal``
==================================== ==================== ====================
setup slack, SS                      +93.5 ps             +27.6 ps
hold slack, worst (FF)               +8.0 ps              +8.1 ps
flat timing, SS setup / FF hold      +58.9 / +8.2 ps      +15.7 / +8.3 ps
power, workload (goal)               169.7 mW (177)       188.4 mW (193)
static drop, worst rail              1.75%                1.97%
cells added, removed, resized, moved 0                    0
nets routed again                    27                   27
beam output rate                     900.1 MS/s           1,000 MS/s
==================================== ==================== ====================

Known limits
------------

* Twelve spare cells in five groups of the west region carry logic in each
  grade, so 638 remain for later ECOs.
* Open items of releases 1.4 and 1.5 stand as listed in their release notes.
