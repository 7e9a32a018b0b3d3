Release 1.6: loss-of-lock status by a metal-only ECO
====================================================

Release 1.6 adds ``LOCK_LOST`` (``TRACKER`` bit 4) to release 1.4's final
top (``esu4_metal``) and to release 1.5's (``esu_1g_metal``), on spare cells
that release 1.4 placed, with only wires and vias changed. The partitions are
their releases'. The runs below were made in the working build with 8
threads, from the sources of the commit that adds this record.

Logic difference
----------------

Each grade's copy with ``eco/lock_lost.patch`` and
``eco/lock_lost_model.patch`` is synthesized only to find the difference and
as the equivalence reference. ``scripts/eco_spares.py`` simulates the
release's routed netlist and the new synthesis on 262,144 random patterns
at their ports and registers and finds the same five input pins changed in
both grades::

   eco_spares: 5 input pins differ: u_executor.lock_lost$_SDFFE_PP0P_/CLK, u_executor.lock_lost$_SDFFE_PP0P_/D,
     u_executor.locked_before$_DFF_P_/CLK, u_executor.locked_before$_DFF_P_/D, u_executor.response_data[4]$_DFFE_PP_/D

The two new registers are on ``core_clk``. The new synthesis's cone back to
nets that the routed netlist already has mapped onto 17 spare gates, 12 of
them for ``response_data[4]``, since the new synthesis rebuilt the bit's
whole read multiplexer. The script therefore builds a changed input pin as
its old function ORed with the new register and a product of existing nets,
where the cofactors allow it. For ``response_data[4]`` that is the old D net
ORed with ``LOCK_LOST`` and three existing nets (status read, address 0 and
the DECODE phase), for example in ``esu4_metal``::

   patch = _06383_ | (lock_lost & ~_06253_ & _06291_ & ~_06299_)

The cone then maps onto 10 gates (``tools/map_cone.sh``), and the two
flops take two spare ``SDFHx1`` on ``core_clk`` leaves. Sign-off's ``equiv``
and eqcheck (``make LEVEL=<level> metal-equivalence``) prove each ECO
netlist equal to the patched RTL.

Spares used
-----------

Distances are to the farthest cell that each spare's nets join (the driver of
each input, the loads of its output), in um.

======================== ============== ===== ============================ ============== =====
``esu4_metal``           cell           um    ``esu_1g_metal``             cell           um
======================== ============== ===== ============================ ============== =====
``spare_31_sdfh``        LOCK_LOST      23.7  ``spare_31_sdfh``            LOCK_LOST      23.4
``spare_30_sdfh``        LOCKED before  46.4  ``spare_33_sdfh``            LOCKED before  46.1
``spare_19_inv``         D of the above 46.4  ``spare_22_inv``             D of the above 46.1
``spare_21_inv``         set and clear  23.0  ``spare_31_inv``             set and clear  23.9
``spare_21_nand2``       set and clear  36.5  ``spare_32_inv``             set and clear  24.1
``spare_30_aoi21``       set and clear  24.4  ``spare_30_aoi21``           set and clear  25.9
``spare_31_oai21``       set and clear  23.4  ``spare_31_aoi21``           set and clear  45.9
``spare_31_inv``         set and clear   1.3  ``spare_22_nor2``            set and clear  23.9
``spare_33_nor2``        status read    20.5  ``spare_31_nor2``            status read    23.1
``spare_33_nand2``       status read    10.6  ``spare_33_nand2``           status read    23.1
``spare_33_inv``         status read     7.0  ``spare_33_inv``             status read    13.7
``spare_33_oai21``       status read    23.7  ``spare_32_oai21``           status read    14.2
======================== ============== ===== ============================ ============== =====

The list goes to ``build/<level>/spares_used.txt``, which the floorplan
check and the hand-off spare list read (638 of 650 spares offered). The
46 um are the way to the loop filter's ``locked`` register in the tracker.

Nets and scan
-------------

Each grade routes 27 nets again: 12 new nets, the 5 tie nets of the used
groups, and 10 existing nets, which are those that the patch taps, the old D
net of ``response_data[4]``, the scan chain's link and one ``scan_en`` tree
net.
Both flops join chain 2 at the link that they lengthen least, SE on the
``scan_en`` net of the link's next flop::

   esu4_metal:   frequency_delay[0][0] -> spare_30_sdfh -> spare_31_sdfh -> second_word[30], scan enable net2763
   esu_1g_metal: cmd_data[19] -> spare_31_sdfh -> spare_33_sdfh -> est_f0[16], scan enable net3479
   SCAN chain 2: PASS, 11733 flops, 547 bits compared, inverted

``flow/metal_eco.tcl`` reads the release's final DEF, makes the patch's
connections, takes the wires off the 27 nets and writes the patched layout.
It then turns every other signal net into a special net with its wiring as
special shapes, so that the router can neither move nor reroute it, and
routes the 27 nets on M2 to M4 (0 violations after the router's last pass).
``scripts/def_splice.py`` takes their wiring from that session into the
patched layout, in which every other net is as the release left it.

.. figure:: esu4_metal_eco.png
   :width: 250
   :alt: the ECO's wiring over the west region's cells

   The 27 nets' wiring in ``esu4_metal`` over the cells of the west region
   (x 0 to 40 um, y 115 to 205 um), every other net's wiring and M1 left
   out, drawn by ``make LEVEL=esu4_metal eco-image``.

Attempts
--------

============================= ============================================ =============================================
layout                        result                                       cause and fix
============================= ============================================ =============================================
1, taps by net name           ``esu4_metal`` setup -81.8 ps at the final   the status read's select was tapped at a
                              report (``response_data[31]``), slew         NOR5xp2 output: taps now go to strong drivers
                              533 ps at ``spare_32_nand2/A``               near the changed cells
2, strong taps, M2 to M7      sign-off passed but for the record check;    the tapped nets were routed again whole, some
                              13 mask layers (M1 to M7, V1 to V6); the     of them on M5 to M7 in the release; the
                              abstract listed the supply pins first        layout read from DEF held the supply pins first
3, routed on M2 to M4, small  SIGNOFF PASS in both levels once their       final
taps, supply pins last        rows were recorded; 11 mask layers (M1 to
                              M6, V1 to V5)
============================= ============================================ =============================================

In layout 3 M5, V4, V5 and M6 change only where two tapped nets lost the
release's wiring on them (``_06647_`` and ``net407`` in ``esu4_metal``,
``_01926_`` and ``_04511_`` in ``esu_1g_metal``).

Before and after
----------------

Sign-off figures of the release and of the ECO, and flat timing (``make
LEVEL=<level> flat-timing``). Power and drop are estimates on the SRAM views.

================================ ================ ================ ================ ================
figure                           ``esu4``         ``esu4_metal``   ``esu_1g``       ``esu_1g_metal``
================================ ================ ================ ================ ================
setup, SS                        +93.51 ps        +93.52 ps        +27.66 ps        +27.62 ps
hold, FF                         +8.01 ps         +8.01 ps         +8.15 ps         +8.15 ps
flat setup, SS                   +59.44 ps        +58.86 ps        +15.81 ps        +15.75 ps
flat hold, FF                    +8.17 ps         +8.17 ps         +8.26 ps         +8.26 ps
capture registers, late at SS    n/a              n/a              324.6 ps         324.7 ps
static drop, worst rail          1.75%            1.75%            1.97%            1.97%
power, workload                  169.66 mW        169.66 mW        188.39 mW        188.39 mW
wire length                      205,452 um       205,773 um       201,740 um       202,106 um
cells added, removed, resized,   n/a              0, 0, 0, 0       n/a              0, 0, 0, 0
moved
nets routed again                n/a              27               n/a              27
DRC, LVS, routing                clean            clean            clean            clean
================================ ================ ================ ================ ================

Sign-off's ``frozen`` reports 0 changes to base layers, clock tree, ports,
pins, pin order and outline in both levels, and ``clocks`` shows port skew
within 0.1 ps of the release's. The capture registers' clock arrival
(``make LEVEL=esu_1g_metal clock-latency``) moved by 0.1 ps, so the offset
that release 1.5's reference input rests on stands.

The first sign-off of each level passed every check but ``record``. A run
with ``--record`` then added their rows to ``runs/signoff.csv`` and gave
SIGNOFF PASS for ``esu4_metal``. The one of ``esu_1g_metal`` failed
``gatesim``: a make call of the same level, started during it, wrote the
level's patched copy again, so the runs read case files while they were
rewritten (``meta.hex is missing or short`` and an expected word without
bit 4). The next run of the unchanged layout gave SIGNOFF PASS with 32
checks passed::

   SIGNOFF PASS esu4_metal: 31 passed; not applicable: antenna, faults, record
   SIGNOFF PASS esu_1g_metal: 32 passed; not applicable: antenna, faults

Own checks on both levels passed: the four-state simulation of the final
netlists in the specification's eleven orders, the scan flush, the floorplan
check with the used list and its fault, the GDS comparison and its four
faults, the abstract against the release's, the Vt census, flat timing in
both modes at SS and FF, clock latency, and the loss-of-lock tests on both
ECO netlists at their grade's clock, which fail on release 1.4's and 1.5's
netlists. Power by group against the release (``make LEVEL=<level>
power-groups``, which counts the used spares as ECO logic) moves
0.0022 mW from the spare cells to the ECO's logic in ``esu4_metal``
(0.0024 mW in ``esu_1g_metal``), the clock tree draws 0.0004 mW more
(0.0005 mW), and each total rises by 0.0005 mW.

Release steps on the working build
----------------------------------

The release 1.6 part of ``make signoff RELEASE=1`` (the Makefile's lines from
``eco6-source`` to the end of the ``signoff`` target) ran on the working
build at ``8e46222``, 8 threads, in 41 minutes with exit 0: the copies, the
loss-of-lock tests on the RTL, each level's stages (all up to date), both
sign-offs at the release bars, the own checks of both levels and the tests
on both ECO netlists::

   SIGNOFF PASS esu4_metal: 32 passed; not applicable: antenna, faults
   SIGNOFF PASS esu_1g_metal: 32 passed; not applicable: antenna, faults
   gds_layers: PASS, no base layer changed, routing layers changed 11
   equivalence: PASS (build/esu4_metal/equivalence_layout.v)
   equivalence: PASS (build/esu_1g_metal/equivalence_layout.v)

It is not the release run (``runs/release-1.6.rst``), which starts from a
clean checkout with an empty build folder and rebuilds releases 1.0 to 1.5
first. After it, ``make LEVEL=<level> all`` of the ten levels of releases
1.0 to 1.5 in the same build
left their synthesized netlists and final DEF, netlists and GDS, 40 files,
equal byte for byte to those of release 1.5's release run.

Not checked
-----------

* The GDS comparison works on shapes and placements, not on merged
  geometry. It fails on any other change, so it cannot pass a base-layer
  change, but it names layers by the kit's layer map only.
* Rebuilding ``esu4_metal`` from synthesis gave the same netlists, layout,
  GDS and hand-off views byte for byte. ``esu_1g_metal`` was rebuilt only
  by the release run, whose hand-off views and figures equal these.
* The random patterns that find the difference can miss a change that needs
  many conditions at once; equivalence of the final netlist to the patched
  RTL is what proves the patch.
