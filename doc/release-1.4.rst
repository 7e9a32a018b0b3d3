Release 1.4
===========

Release 1.4 of Upwelling-ESU respins the top with the link's reset rules,
which close the medium findings F2 to F4 of the release 1.2 review and the
four-state orders that release 1.3's top netlist failed, and gives both
levels spare cells for metal-only ECOs. The top ``esu4`` is synthesized and
laid out anew on release 1.0's floorplan around eight copies of
``esu_beam3``, which is release 1.3's partition RTL laid out anew with spare
cells under its own cell name. Its sign-off configurations are
``esu_beam3`` and ``esu4``, with the locked limits of ``esu_beam`` and
``esu``. Release 1.4 is commit ``f867982``, and its release run, recorded in
``runs/release-1.4.rst``, gave SIGNOFF PASS for all eight configurations and
passed every own check.

What changed
------------

The scenario side opens its ports only while the core side is open, which it
learns from a new level ``c_open`` through a two-stage synchronizer, so no
command is accepted while the core side is closed and a scenario reset alone
loses none (F2). The core side's FIFO enables fall with its synchronized
reset, so nothing is taken or written on the edge where the reset acts (F3).
A ``c_req`` low that a core reset cuts short never opens the ports, and
``scen_rx_ready`` is high in no cycle that starts more than 16.3 ns after
``core_rst_n`` falls (F4). A ``c_req`` seen high takes the scenario side to
its acknowledge from any state, and the core side waits 74 cycles after its
reset before it reads the scenario side, so that the top's netlist is known
after both resets in the orders of the four-state rule. The handshake still
completes within 128 ``core_clk`` cycles of the later reset pin's rise. The
rules are in :doc:`specification` (reset rules of release 1.4), the reviews
in :doc:`design_review` (S1 to S4, R1 to R4), the proof and the tests in
:doc:`verification` and the notes for a chip team in :doc:`integration`.
Nothing else in the RTL's function changed, except that ``scen_tx_last``
reads 0 while the port is closed and no word is offered.

Both levels contain groups of RVT spare cells on a grid, every cell within
20 um of a group in the partition and 30 um in the top's own regions
(:doc:`floorplan`, spare cells). They are listed in the hand-off.

Contents
--------

==================================== =================================================
item                                 where
==================================== =================================================
RTL, model test and reset bench      ``eco/link_respin.patch``, applied after release
change                               1.3's three patches by ``make eco4-source`` to
                                     ``build/eco4/src``
partition flow                       ``flow/esu_beam3/``, ``flow/place_spares.tcl``
top flow                             ``flow/esu4/``, release 1.0's ``flow/esu/``
                                     scripts with ``PARTITION_MASTER``
constraints                          ``constraints/esu.sdc`` (``c_open`` with
                                     ``c_req``)
proof                                ``tests/formal/`` (``prove-handshake-1.4``)
tests                                ``tb/link_sweep/``, ``tests/link_sweep/``,
                                     the lockstep test of ``esu_beam3``
own checks                           ``scripts/check_floorplan.py`` (spare rules),
                                     ``scripts/spare_list.py``,
                                     ``scripts/spare_reach.py``,
                                     ``flow/link_timing.tcl``
sign-off configurations              ``signoff/esu_beam3.toml``, ``signoff/esu4.toml``
hand-off views, Vt census, spares    ``handoff/esu_beam3/``, ``handoff/esu4/``
integration notes                    ``doc/integration.rst``, section Release 1.4
run records                          ``runs/release-1.4-respin.rst``,
                                     ``runs/release-1.4.rst``
==================================== =================================================

The RTL, patches, testbenches and sign-off configurations of releases 1.0 to
1.3 are unchanged. Release 1.0's top scripts ``flow/esu/macros.tcl``,
``pdn.tcl`` and ``partition_views.tcl`` take the partition's cell name from
``PARTITION_MASTER``, which defaults to ``esu_beam``, and the constraints'
pattern for the core side's request now reads ``u_link_core_control.core_*``,
which matches only ``core_request`` in releases 1.0 to 1.3. The scan flush and
the floorplan check exempt ``spare_*`` cells, and their verdicts on releases
1.0 to 1.3 are unchanged. The release run rebuilds releases 1.0 to 1.3 and
compares them with release 1.3's run.

The layout
----------

``esu_beam3`` keeps release 1.0's outline, macro column and pins and
release 1.3's grid and memory clock step. Its abstract equals
``esu_beam.lef`` but for the header and the cell name. ``esu4`` uses release
1.0's floorplan scripts (outline, partition columns, channels, pin sides and
order, grid), and its abstract equals release 1.0's top abstract but for the
header. Sign-off's ``frozen`` check holds each level's ports, pins, pin
order and outline to release 1.3's. ``esu_beam3``'s start is release 1.3's
final partition with its design name changed to ``esu_beam3`` (``make
LEVEL=esu_beam3 frozen-start``), since the check elaborates the start under
the level's name.

Figures
-------

From the release run, whose layouts equal the working build's
(``runs/release-1.4.rst``, ``runs/release-1.4-respin.rst``; power figures are
estimates on the SRAM views):

==================================== ==================== ====================
figure                               ``esu_beam3``        ``esu4``
==================================== ==================== ====================
setup slack, SS                      +84.4 ps             +93.5 ps
hold slack, worst (FF)               +9.6 ps              +8.0 ps
flat timing, SS setup / FF hold      n/a                  +59.4 / +8.17 ps
power, workload (goal)               20.09 mW (21.0)      169.66 mW (177)
power outside the SRAMs (goal)       7.569 mW (7.571)     n/a
static drop, worst rail              0.27%                1.75%
cells, synthesis / final layout      28,134 / 31,161      17,783 / 22,149
spare cells (groups)                 368 (30)             650 (53)
RVT share, final layout              77.9%                83.6%
==================================== ==================== ====================

Known limits
------------

* F1 stays an integration rule: both reset pins low while the clocks start.
  The four-state rule covers a scenario pin falling up to 68 cycles after
  the core pin, about 63 of them by derivation (R2).
* The four-state rule assumes a host that keeps ``scen_rx_valid`` low and
  ``scen_tx_ready`` high until the link first opens (R3).
* A core reset that acts within two cycles of the core side opening can open
  the scenario ports for one cycle inside N, and a command taken then is
  discarded (R4).
* The top's spare share is 2.66%, above the planned 2%, because the strips
  and the center channel need about 24 groups for the reach on their own.
* The groups within reach of the registers that releases 1.1 and 1.2
  changed hold fewer gates than those ECOs took, so ECOs of that size would
  still need base layers.
* Power rests on the SRAM placeholder views, as in release 1.3, and
  ``esu_beam3`` meets the goal outside its SRAMs by 0.002 mW.
* The mutants checks leave the survivors of release 1.0 (top 24 is its top
  23). Each but mutant 12 is proved equivalent on release 1.4's RTL, but
  ``prove-survivors-1.4`` has not passed in one run (``runs/README.rst``).
* Open items of earlier releases that 1.4 does not touch stand as listed in
  their release notes.
