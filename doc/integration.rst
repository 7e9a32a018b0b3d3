Integration
===========

Upwelling-ESU is handed over as one hard block, ``esu``. It contains its
own supply grid up to M9 and eight placed copies of the hardened beam
partition ``esu_beam``. A chip places ``esu`` whole, connects its signal
pins on the west and east edges and feeds its supplies from the bump array
above it. The chip never connects a partition, but the partition's views are
handed over with the top's, because the top's timing and layout are built
on them. The function of each port is given in :doc:`interface`, and the
derivation of the sizes below in :doc:`floorplan`.

Sign-off figures on this page come from the release run of commit
``120fd50`` (``make signoff RELEASE=1`` from a clean checkout, recorded in
``runs/release-1.0.rst``), and those of releases 1.1 to 1.4 from their
release runs (``runs/release-1.1.rst``, ``runs/release-1.2.rst``,
``runs/release-1.3.rst``, ``runs/release-1.4.rst``), and those of release 1.5
from its release run (``runs/release-1.5.rst``), whose layouts equal those of
its closure (``runs/release-1.5-closure.rst``). Figures of release 1.6 come
from its release run (``runs/release-1.6.rst``), whose figures equal those
of the runs recorded in ``runs/release-1.6-eco.rst``.
Release 1.0's layouts equal those of the runs recorded in
``runs/signoff-final.rst``, whose figures are in ``runs/signoff.csv``. Pin
places and sizes are read from the routed top (``build/esu/6_final.def``)
and the two abstracts.

Release 1.6
-----------

Release 1.6 adds the sticky status bit ``LOCK_LOST`` to both grades as a
metal-only ECO of their final tops (:doc:`specification`, loss-of-lock
status). The configurations ``esu4_metal`` (900 MHz, on release 1.4's top)
and ``esu_1g_metal`` (1.0 GHz, on release 1.5's) keep every cell, fill cell
and clock tree cell of their release in its place and master, and change
only wires and vias. For a chip team:

* The register map changes in both grades alike. ``TRACKER`` status bit 4
  is ``LOCK_LOST``, and ``CLEAR`` bit 4 clears it (:doc:`interface`).
  Software written for release 1.4 or 1.5 reads bit 4 as 0 on those
  releases. Nothing else of the register map, the link or the beam outputs
  changes.
* Only metal and via masks change. The GDS of each grade differs from its
  release's on M1 to M6 and V1 to V5 alone (``make LEVEL=<level>
  gds-layers``), so the release's masks of every base layer and of V6 to M9
  are reused. The new wiring stays on M2 to M4. M5, V4, V5 and M6 change
  only where two nets that the ECO taps lost the release's wiring on them.
* The abstracts equal their release's but for the header lines (``make
  LEVEL=<level> metal-abstract``), so a floorplan made for release 1.4 or
  1.5 takes the matching 1.6 block. The Liberty views, netlists, SPEF and GDS
  are new (``handoff/esu4_metal/``, ``handoff/esu_1g_metal/``); the
  partitions are release 1.4's and 1.5's.
* Twelve spare cells of the top's west region now carry logic, two of them
  flops on a scan chain (chain 2 is two flops longer). The hand-off spare
  lists leave them out and offer 638 cells. A spare flop can join a chain in
  metal, since its SI and SE are its own pins, so the rule of release 1.4
  below that a new register on a chain needs a base-layer change does not
  hold for spare flops.

Speed grades of release 1.5
---------------------------

Release 1.5 adds a 1.0 GHz grade of release 1.4 (:doc:`specification`,
speed grade of release 1.5). The grade's top is the configuration ``esu_1g``,
whose module and cell are still ``esu``, around eight copies of the partition
``esu_beam_1g``. A chip chooses a grade by the block's GDS and views alone:

* Both grades have one interface. ``handoff/esu_1g/esu.lef`` equals release
  1.0's top abstract but for its header lines (``make LEVEL=esu_1g
  eco-abstract``), and ``handoff/esu_beam_1g/esu_beam_1g.lef`` equals
  ``esu_beam.lef`` but for its header and the cell name (``make
  LEVEL=esu_beam_1g partition-abstract``). Sign-off's ``frozen`` check holds
  ports, pins, pin order and outline of both levels to release 1.4's, so a
  floorplan made for one grade takes the other.
* The chip times the grade with the grade's own Liberty views and
  constraints (``handoff/esu_1g/`` and ``handoff/esu_beam_1g/``), with
  ``core_clk`` at 1.0 ns. The port budgets keep their times (0.722 ns for the
  reference input, 0.5 ns for the beam outputs, 1.44 ns for the link) and the
  other ports take half the period (0.5 ns).
* The beam outputs leave 467 ps after the mean clock arrival at the block's
  registers, which is 354 ps at SS (release 1.4: 364 ps). The chip's tree
  must reach ``core_clk`` at the block with the insertion delay that the
  Liberty views give, as for release 1.4.
* The block draws 188.4 mW on the workload at TT, against 169.7 mW for
  release 1.4, and its static drop is 1.97% at the top and 0.29% in a
  partition, inside 2.5% per rail. Both rest on the SRAM placeholder views.
* The link's bounds move with the clock ratio of 3.2. After ``core_rst_n``
  falls, ``scen_rx_ready`` can stay high for at most N = 15.6 ns, and the
  handshake completes within 131 ``core_clk`` cycles (131 ns) of the later
  reset pin's rise, against 128 cycles (142.2 ns) at 900 MHz. After a
  scenario reset alone the bound counts from the end of the drain, once the
  commands left in the command FIFO have been executed. After a core
  reset alone the ports reopen 112 to 115 cycles after the pin rises in the
  F4 sweep at 1.0 GHz (112 to 114 in the same sweep at 900 MHz). The minimum
  reset lengths stay four ``core_clk`` cycles (4.0 ns) and three ``scen_clk``
  cycles (9.6 ns).
* The reference capture registers are clocked about 46 ps before the
  block's other port registers at SS (listed as an offset in the sign-off
  configuration), which the reference input's 0.722 ns budget already
  counts.

Release 1.4
-----------

Release 1.4 respins the top with the link's reset rules of
:doc:`specification` (reset rules of release 1.4) and gives both levels spare
cells. The top ``esu4`` is synthesized and laid out anew on release 1.0's
floorplan around eight copies of the partition ``esu_beam3``, which is
release 1.3's partition laid out anew with spare cells under its own cell
name. For a chip team:

* The chip gets new GDS and views but no new interface. The top's abstract
  ``handoff/esu4/esu.lef`` equals release 1.0's but for its header lines
  (``make LEVEL=esu4 eco-abstract``), and ``handoff/esu_beam3/esu_beam3.lef``
  equals ``esu_beam.lef`` but for its header and the cell name (``make
  LEVEL=esu_beam3 partition-abstract``). Sign-off's ``frozen`` check holds
  both levels' ports, pins, pin order and outline to release 1.3's.
* The partition's GDS is ``build/esu_beam3/6_final.gds``, which the top's GDS
  merges. Its views and the top's are in ``handoff/esu_beam3/`` and
  ``handoff/esu4/`` (abstract, Liberty at SS, TT and FF, constraints of both
  modes, Vt census and the list of spare cells).
* After a core reset the scenario ports open only once the core side is
  open, 111 to 114 ``core_clk`` cycles after the pin rises in simulation
  (43 to 46 in releases 1.2 and 1.3), still within the bound of 128 cycles
  after the later reset pin's rise. No command that the scenario side
  accepted is lost to a scenario reset alone. After ``core_rst_n`` falls,
  ``scen_rx_ready`` can stay high for at most 16.3 ns, and commands taken
  then are discarded with the core reset, as before.
* While the port is closed and no response word is offered,
  ``scen_tx_last`` is 0. Release 1.3 kept the last word's value there.
* The erratum of releases 1.0 and 1.1 (below) and its reset sequence are not
  needed from release 1.2 on. Release 1.4 still needs both reset pins low
  while the clocks start (:doc:`design_review`, F1), and its four-state rule
  assumes a host that keeps ``scen_rx_valid`` low and ``scen_tx_ready`` high
  until the link first opens (R3).
* The scan chains keep their number, clocks and polarity. Their lengths are
  12,024, 11,878, 11,731 and 999 flops (release 1.3: 12,024, 11,877, 11,729
  and 996), since the respun link has new registers and the top is
  stitched anew. The scan flush runs them at these lengths. The spare flops
  are on no chain.

Spare cells
~~~~~~~~~~~

Both levels contain groups of spare cells for metal-only ECOs, listed by
instance, cell and place in ``handoff/esu_beam3/esu_beam3_spares.txt`` and
``handoff/esu4/esu_spares.txt`` and described in :doc:`floorplan` (spare
cells). Every cell of the partition has a group within 20 um, and every cell
of the top's own regions one within 30 um.

A metal-only change can rewire existing cells, take a spare's inputs off its
tie and connect it into a cone (AO22 with an inverter serves as a 2:1
multiplexer), add a register on the clock of its region with a spare flop
(its clock is already on a leaf of the tree), gate a clock with a spare
``ICGx1`` (the skew must then be checked), use a group's tie cells as
constants, and buffer a new net with the spare buffer.

A base-layer change is needed when a patch needs more or other cells than
the groups in reach hold (a wide multiplexer, an adder, more than one
register per group), a stronger or faster cell (LVT, a larger size) or a
resized cell, a register with a reset (``SDFHx1`` has none) or on a clock
that its region's spares do not carry, a new register on a scan chain and
covered by test, more hold delay than the spare buffers give, or a change of
a macro, pin or partition outline. The groups within 30 um of the registers
that releases 1.1 and 1.2 changed hold fewer gates than those ECOs used
(``runs/release-1.4-respin.rst``), so ECOs of that size would still need a
base-layer change, unless written by hand far smaller than synthesis made
them.

Release 1.3
-----------

Release 1.3 revises the beam partition for power as a new cell,
``esu_beam2``, and places it in the eight slots of release 1.2's routed top,
which becomes ``esu3``. The SRAM macros and the command word's registers are
clocked only when they are used (:doc:`specification`, clock gates of
release 1.3). Function, pins and outline are those of release 1.2. For a
chip team:

* The top's abstract ``handoff/esu3/esu.lef`` equals release 1.0's and
  1.2's but for its header lines (``make LEVEL=esu3 eco-abstract``). Pins,
  outline and the top's own cells and wires are those of release 1.2.
* The partition's GDS is ``build/esu_beam2/6_final.gds``, which the top's
  GDS merges, and its views are in ``handoff/esu_beam2/`` (abstract, Liberty
  at SS, TT and FF, constraints of both modes, Vt census). Its pins are
  placed from release 1.0's committed abstract, so ``esu_beam2.lef`` equals
  ``esu_beam.lef`` but for its header and the cell name (``make
  LEVEL=esu_beam2 partition-abstract``).
* The clock's insertion delay to the partitions' registers rises by 3.5 ps
  at FF (237.4 ps against release 1.2's 233.9 ps) and by 8.3 ps at SS
  (389.6 ps against 381.3 ps), below the bound of +30.7 ps. Flat setup in
  func mode at SS falls from +55.0 to +38.2 ps, and flat hold is +32.5 ps at
  SS and +10.25 ps at FF (``make LEVEL=esu3 flat-timing``).
* The scan chains have the lengths and polarities of release 1.0. The
  macros are clocked in shift as before, and their contents are undefined
  after a shift until the clearing pass after the next reset.

Figures of release 1.3 come from its release run (``runs/release-1.3.rst``),
and the power figures below from the power record
(``runs/power-revision.rst``).

Power of release 1.3
~~~~~~~~~~~~~~~~~~~~

The partition draws 19.98 mW in the sign-off workload, against release
1.0's 25.73 mW, and 7.459 mW outside its macros, against 7.571 mW. The top
draws 168.3 mW, against release 1.2's 214.3 mW and a goal of
177 mW. All are estimates on the SRAM placeholder views.

==================================== ============= =============
group (mW)                           release 1.0   release 1.3
==================================== ============= =============
macro bank A                         6.5511        4.2292
macro bank B                         6.5507        4.2358
macro history                        5.0588        4.0583
SRAM clock pins, in the macro rows   7.2637        1.6268
clock tree                           1.4345        1.3722
registers, partition top level       0.1580        0.1146
clock gates                          0.0339        0.0387
hold buffers                         0.0325        0.0439
partition total                      25.7317       19.9817
==================================== ============= =============

The placeholder view charges 1.345 pJ on each clock edge whatever ``ce_in``
is, and has no access energy. Charged on both edges of every cycle at
900 MHz, each macro's clock pin drew 2.4212 mW in release 1.0 (7.2637 mW for
the three), of which an estimated 77.6% (5.63 mW) fell in cycles without
``ce_in``. In release 1.3 the clock pins draw 1.4211 mW (history), 0.0993
mW (bank A) and 0.1064 mW (bank B). The macros' leakage (3 x 0.1289 mW) and
the stated powers used for the drop analysis (10.5 mW per partition) are
unchanged.

Nearly all of the saving, 5.6 mW per partition and about 45 mW at the top,
removes a charge that only the placeholder view makes. A real macro that
stops its own clock while disabled saves far less. The chip's power budget
must not be based on these figures. The saving must be derived again from
the real macro's energy per clock edge while disabled and from its access
energy.

Release 1.2
-----------

Release 1.2 is a functional ECO of the top on release 1.1's routed layout.
It changes the link handshake's behaviour at power-up and nothing else
(:doc:`specification`, power-up and reset rule of the handshake). For a chip
team:

* Ports, pins, outline and the clock trees are those of releases 1.0 and
  1.1. The abstract ``handoff/esu_eco2/esu.lef`` equals ``handoff/esu/esu.lef``
  but for its header lines, and the partition and its views are unchanged.
* The constraints of both modes equal release 1.1's.
* The timing views ``handoff/esu_eco2/esu_ss.lib``, ``_tt.lib`` and
  ``_ff.lib`` replace release 1.1's. The slow view's minimum period of
  ``core_clk`` rises from 1,034.3 to 1,048.8 ps, below the 1,111 ps period.
* The chip needs no reset sequence for the handshake: both resets may be
  released in any order after their minimum lengths, as long as both are low
  while the clocks start, as a power-on reset holds them.
* After a core reset, ``scen_rx_ready`` returns up to 128
  ``core_clk`` cycles after the later reset's release, and the command
  executor starts taking commands 32 cycles after ``scen_rx_ready`` rises.
  Commands received in those 32 cycles are lost if a scenario reset follows
  within them.
* The scan chains have the lengths and polarities of release 1.0, since no
  register was added.

Erratum of releases 1.0 and 1.1: handshake at power-up
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In releases 1.0 and 1.1 the core side can execute commands that nobody sent,
and send responses to the host, after power-up. The scenario side's
registers hold their power-up state until its reset acts, up to three
``scen_clk`` cycles (9.6 ns) after ``scen_rst_n`` falls with ``scen_clk``
running. If the core side leaves its reset before that, as it does when both
resets fall together and are released at their minimum lengths (the core
side runs 6.7 ns after its pin falls), it can take the scenario side's
power-up acknowledge as an answer to its request, clear only its own
pointers and execute the unknown words of the command FIFO 32 cycles later
(:doc:`design_review`, I6).

A chip that carries release 1.0 or 1.1 avoids it with this reset sequence:
run both clocks, hold ``scen_rst_n`` low for at least its minimum of
9.6 ns, and hold ``core_rst_n`` low until at least 13 ns after ``scen_rst_n``
fell with ``scen_clk`` running (four ``scen_clk`` cycles, so that the
scenario reset has acted with a cycle to spare before the core side leaves
its reset), and never less than its own minimum of 4.44 ns. The core side
then sees the scenario side's reset state (``s_req`` high, ``s_ack`` low) and
the handshake runs as the steps say. Release 1.2 needs no such sequence.

Release 1.1
-----------

Release 1.1 is a functional ECO of the top on release 1.0's routed layout.
It changes the chirp tracker's lock rule and nothing else
(:doc:`specification`, lock detector). For a chip team:

* Ports, pins, outline and the clock trees are those of release 1.0. The
  abstract ``handoff/esu_eco/esu.lef`` equals ``handoff/esu/esu.lef`` but for
  its header lines, and the partition and its views are unchanged.
* The constraints of both modes (``handoff/esu_eco/esu_func.sdc``,
  ``_shift.sdc``) equal release 1.0's.
* The timing views ``handoff/esu_eco/esu_ss.lib``, ``_tt.lib`` and ``_ff.lib``
  replace release 1.0's. The arcs at the ports move by less than 3 ps. The
  slow view's minimum period of ``core_clk`` rises from 997.8 to 1,034.3 ps,
  because the new lock detector's path is the top's slowest internal path,
  and stays below the 1,111 ps period.
* ``LOCKED`` now drops, and ``ACQUIRING`` rises, when the loop loses lock or
  cannot pull in a chirp's start model, within about 130 usable samples, and the
  loop then acquires again. Software that reads the tracker status sees this
  where release 1.0 kept reporting lock.
* The scan chains have the lengths and polarities of release 1.0, since no
  register was added.

Everything else on this page holds for releases 1.0 to 1.3, apart from the
changes of release 1.3 listed above. Figures of
release 1.1 come from the ECO's sign-off in ``runs/release-1.1.rst``.

Outline and pins
----------------

Positions are given in each level's own coordinates, with the origin at the
lower left corner of the die.

============ ================== ============= ============== ============= ====================
level        die (um)           core margin   signal layers  supply pins   obstructed in LEF
============ ================== ============= ============== ============= ====================
``esu``      347.49 x 321.03    1.08 um       M1 to M7       M9            M1 to M9, whole die
``esu_beam`` 73.386 x 144.72    1.08 um       M1 to M6       M7            M1 to M7, whole die
============ ================== ============= ============== ============= ====================

The abstract of ``esu`` obstructs M1 to M9 over the whole die, so no chip
wiring can cross the block below the pad layer. Its M8 carries the supply
straps over the partitions and thin ``VSS`` feeds in the west region, and
its M9 the supply straps across the die.

Every signal pin of ``esu`` is on M4, 0.084 um deep and 0.024 um wide, at
the die edge and centred on an M4 track (0.048 um apart). Pins are listed
from north to south, and y is the centre of the pin.

.. list-table::
   :header-rows: 1

   * - pins, north to south
     - edge
     - y (um)
     - pitch (um)
   * - ``scen_tx_valid``, ``scen_tx_ready``, ``scen_tx_last``,
       ``scen_tx_data[31]`` to ``[0]``, ``scen_rx_valid``, ``scen_rx_ready``,
       ``scen_rx_last``, ``scen_rx_data[31]`` to ``[0]``, ``scen_rst_n``,
       ``scen_clk``
     - west
     - 237.132 to 168.972
     - 0.96
   * - ``ref_i[0]`` to ``[11]``, ``ref_q[0]`` to ``[11]``, ``ref_valid``
     - west
     - 165.132 to 155.916
     - 0.384
   * - ``core_clk``
     - west
     - 153.996
     -
   * - ``core_rst_n``, ``scan_en``, ``scan_in[0]`` to ``[3]``,
       ``scan_out[0]`` to ``[3]``
     - west
     - 150.156 to 141.516
     - 0.96
   * - ``beam_out[0]`` to ``[223]``
     - east
     - 315.708 to 5.292
     - 1.392

``beam_out`` runs in bit order from north to south. Each beam takes 28
adjacent pins, its I part first:

====== ====================== ====================== ======================
beam   I                      Q                      y (um), I[0] to Q[13]
====== ====================== ====================== ======================
0      ``beam_out[13:0]``     ``beam_out[27:14]``    315.708 to 278.124
1      ``beam_out[41:28]``    ``beam_out[55:42]``    276.732 to 239.148
2      ``beam_out[69:56]``    ``beam_out[83:70]``    237.756 to 200.172
3      ``beam_out[97:84]``    ``beam_out[111:98]``   198.780 to 161.196
4      ``beam_out[125:112]``  ``beam_out[139:126]``  159.804 to 122.220
5      ``beam_out[153:140]``  ``beam_out[167:154]``  120.828 to 83.244
6      ``beam_out[181:168]``  ``beam_out[195:182]``  81.852 to 44.268
7      ``beam_out[209:196]``  ``beam_out[223:210]``  42.876 to 5.292
====== ====================== ====================== ======================

The partition's pins are on M5. Its inputs and ``status`` are on the south
edge and its outputs on the north edge, all west of its SRAM column, with
``core_clk`` and ``rst_n`` at the middle of the south edge. Its supply pins
are M7 straps (0.544 um wide, each net every 10.8 um), which the top's M8
straps cross.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period, func
     - period, shift
     - enters ``esu``
     - enters ``esu_beam``
     - mean arrival, SS
   * - ``core_clk``
     - 1.111 ns
     - 10 ns
     - west edge, between the reference and reset pins
     - south edge, x = 36.48 um
     - 336 ps at the top's registers, 211 ps behind a partition's clock pin
   * - ``scen_clk``
     - 3.2 ns
     - 10 ns
     - west edge, south end of the link pins
     - not used
     - 113 ps

``core_clk`` (900 MHz) clocks everything but the link's receiver and
transmitter, which run on ``scen_clk`` (312.5 MHz). The two clocks are
asynchronous. The link works with either clock up to four times as fast as
the other, the range of the handshake proof from release 1.4 on (three times
in releases 1.2 and 1.3). N and the completion bound hold at the rated
clocks. The constraints set no clock groups. Each crossing (the link FIFOs'
Gray pointers and words, and the request and acknowledge levels of the link
handshake) is instead bounded by one ``core_clk`` period, counted without
clock latency, with its hold check cut. Any other path between the
clocks would therefore appear as a failing synchronous path.

The mean arrival is the insertion delay from the clock pin to the level's
registers at SS in the sign-off run. The top's tree balances its own
registers against the partitions' clock pins. The Liberty views give the
insertion delay at each corner (minimum and maximum clock tree path), so
that the chip's tree can be balanced against the block.

The constraints of both levels assume the following margins. SDC values are
in ps, since the RVT libraries, read first, set the units.

================================ ======================= ======================================
item                             value                   applies to
================================ ======================= ======================================
setup uncertainty                33 ps                   every clock, both modes, both levels
hold uncertainty                 8 ps                    every clock, both modes, both levels
cell and net derate              0.95 early, 1.05 late   every cell and net
SRAM cell derate                 0.90 early, 1.10 late   the fakeram cells, in the partition's
                                                         constraints and in flat timing
================================ ======================= ======================================

The SRAMs take twice the general derate because their views are typical
only (see below).

Resets
------

=============== ============ ============================ ==========================================
reset           clock        minimum assertion            path
=============== ============ ============================ ==========================================
``core_rst_n``  ``core_clk`` 4 cycles (4.44 ns)           two-stage synchronizer, then a register in
                                                          each column to the partitions' ``rst_n``
``scen_rst_n``  ``scen_clk`` 3 cycles (9.6 ns)            two-stage synchronizer
=============== ============ ============================ ==========================================

Both resets are active low and may be asserted and released at any time.
Each is sampled by two flops of its own domain and used synchronously behind
them, so its clock must run while it is low. The minimum lengths cover the
synchronizer, the partitions' reset register and one edge behind an open
clock gate, as the specification derives them.

No order of release is required. The link handshake clears the FIFO
pointers whichever reset comes first and however the two overlap, and the
bench run ``reset_both`` covers offsets of -12 to +12 cycles between them.
A maximum assertion length and a power-up sequence are not specified.

When ``core_rst_n`` is low from cycle a, ``beam_out`` is 0 from cycle a + 6.
After a core reset the partitions clear their target lists for 256 cycles,
and list writes from the link wait until they are done. After a scenario
reset ``scen_rx_ready`` stays low until the handshake completes.

The reset pins have an input delay of 0 and are bounded by one ``core_clk``
period without clock latency. Their hold check is cut.

Power
-----

The block has two supply nets, ``VDD`` and ``VSS``. Their pins are the M9
straps of the top, which run over the full height of the die.

================================ ==============================================
item                             value
================================ ==============================================
strap width                      1.6 um
strap pitch                      6.25 um for each net, the two nets alternating
first strap centre               ``VDD`` x = 3.432 um, ``VSS`` x = 6.557 um
straps                           55 of each net
bump pitch                       50 um in both directions
bump pad                         16 um
first ``VDD`` bump centre        (11.245, 10.515) um from the block's origin
``VSS`` bumps                    25 um from the ``VDD`` bumps in x and in y
bumps whose pad lies on the die  49 ``VDD``, 42 ``VSS``
================================ ==============================================

The bump array is centred on the die, and two straps of a pad's own net lie
wholly under every pad. The chip's bumps must sit on these centres. The
drop analysis feeds each net at four points along each of the two straps
under every pad (``scripts/bump_sources.py`` prints them for
``signoff/esu.toml``) and takes these points as ideal supplies, so drop in
the bumps, the package and anything above M9 is not in the figures below.

Inside the block, M8 straps over each partition join its M7 supply pins to
M9, and the top's own rails are fed by via stacks straight from M9. The
west region lies under ``VDD`` bumps only, so M8 wires on its ``VSS``
rails tie them to the nearest fed ``VSS`` strap.

The static drop is shared out between the levels. The measured drop is the
worst cell of each rail in the sign-off run, in percent of the typical
supply.

=============== ========= ========= ========= ===============================================
level           budget    ``VDD``   ``VSS``   worst cell
=============== ========= ========= ========= ===============================================
``esu_beam``    0.5%      0.383%    0.414%    clock buffer of SRAM bank A, both rails
``esu``         2.0%      1.738%    0.906%    ``core_clk`` buffer in the east strip (``VDD``),
                                              clock root at the west edge (``VSS``)
both levels     2.5%      2.12%     1.32%
=============== ========= ========= ========= ===============================================

Every drop figure is an estimate, since it rests on the SRAMs' typical-only
views and stated powers.

Port budgets
------------

Every port budget is counted from the mean clock arrival at the level's
registers, not from the clock pin. The constraints take as reference the
register clock pin nearest that mean, and the written SDC of each mode names
it. An input delay is thus the latest time at which data may reach the pin
after the clock edge has reached the block's registers. Every minimum input
and output delay is 0.

Top, maximum delays in func mode:

================================================== ============ ============ ============
ports                                              clock        input (ns)   output (ns)
================================================== ============ ============ ============
``ref_valid``, ``ref_i``, ``ref_q``                ``core_clk`` 0.722
``beam_out``                                       ``core_clk``              0.5
every ``scen_rx_*`` and ``scen_tx_*`` port         ``scen_clk`` 1.44         1.44
``scan_en``, ``scan_in[2:0]``, ``scan_out[2:0]``   ``core_clk`` 0.5555       0.5555
``scan_in[3]``, ``scan_out[3]``                    ``scen_clk`` 1.6          1.6
================================================== ============ ============ ============

In shift mode every top port gets half the shift period. The resets are
constrained as given under Resets.

The partition gives every input but ``core_clk`` and every output 65% of the
period outside and 35% inside, in both modes (0.722 ns and 0.389 ns in
func).

Both levels drive every input with ``BUFx4_ASAP7_75t_R`` and load every
output with 5 fF. The sign-off configurations (``signoff/esu.limits.toml``
and ``signoff/esu_beam.toml``) hold the partition's budget, the top's
reference, beam and link budgets, the driver and the load as above. For
every other top port they give 0.555 ns in func mode, and 5 ns to every top
port in shift.

The budgets, the driver and the load are carried by the SDC of each mode
(``handoff/<level>/<level>_func.sdc`` and ``_shift.sdc``). The
Liberty views carry none of them. They are written in func mode without the
driver and give the block's own arcs, which are setup and hold at each
input, clock to output as a function of load, and the insertion delay.
``scan_en`` has no arc in them, because func mode holds it low, so a
chip-level timing run of the shift mode needs the netlists and parasitics
for it.

Scan
----

Every flop of both levels is a scan flop. ``scan_en`` selects shift and
drives the test enable of every clock gate, so that all gates are open
while it is high. It has a buffer tree at each level. In func mode the
constraints hold it at 0. In shift mode both clocks run at the shift period
given under Clocks, and both must run while the chains shift. The
constraints define no other mode.

Each partition has two chains of 2,004 flops on ``core_clk``, from
``scan_in[1:0]`` on its south edge to ``scan_out[1:0]`` on its north edge,
neither inverting. The top has four chains. Three join the top's
``core_clk`` flops with the partitions' chains column by column, north
partition first, and the fourth holds only the ``scen_clk`` flops, so that
no chain mixes clocks.

===== =============================== ============ ========= ================================================== ===========
chain ports                           clock        flops     contents, from ``scan_in``                         inverting
===== =============================== ============ ========= ================================================== ===========
0     ``scan_in[0]``, ``scan_out[0]`` ``core_clk`` 12,024    beams 0, 4 and 1, both chains of each              no
1     ``scan_in[1]``, ``scan_out[1]`` ``core_clk`` 11,877    928 top flops, beams 5 and 2, chain 0 of beam 6,   yes
                                                             929 top flops
2     ``scan_in[2]``, ``scan_out[2]`` ``core_clk`` 11,729    854 top flops, chain 1 of beam 6, beams 3 and 7,   yes
                                                             855 top flops
3     ``scan_in[3]``, ``scan_out[3]`` ``scen_clk`` 996       the top's ``scen_clk`` flops                       no
===== =============================== ============ ========= ================================================== ===========

An inverting chain shows at ``scan_out`` the complement of the bit shifted
in. The lengths and polarities are counted in the signed-off netlists, and
the scan flush of the sign-off run passes on every chain at both levels.

Ten lockup latches (``DLLx1_ASAP7_75t_R``, named ``scan_lockup_*``) sit
wherever a chain passes between the top's clock arrival and a partition's.
Each is open while ``core_clk`` is low and holds the bit for half a cycle,
so the skew between the two trees cannot break hold in shift. The level of
the reset pins during shift and capture is not specified.

SRAM views
----------

Each partition contains three SRAM macros of the kit, 24 in the block.

=================== ===================================== ======== ============= ================
macro               instances in ``esu_beam``             count    size (um)     power for drop
=================== ===================================== ======== ============= ================
``fakeram_256x64``  ``u_target_list.u_bank_a.u_macro``,   2        16.72 x 42    4.0 mW
                    ``u_target_list.u_bank_b.u_macro``
``fakeram7_256x32`` ``u_history.u_memory.u_macro``        1        8.36 x 42     2.5 mW
=================== ===================================== ======== ============= ================

The kit gives each macro a single Liberty view at typical conditions, which
every corner reads. The slack of every path that starts or ends at an SRAM
is therefore an estimate, and so are the static drop, which uses the powers
stated above, and the power figures. In the sign-off run's workload at TT a
partition draws 25.7 mW and the block 214.3 mW, of which 205.9 mW is the
eight partitions (estimates).

The kit has no layout for the fakeram macros. They are empty cells in the
GDS of both levels, and sign-off's DRC and LVS treat them as black boxes at
their LEF pins. A memory that replaces them has to bring its own layout and
its own timing and power views.

The kit also has no antenna rules, so antenna was not checked at either
level. DRC was judged on the windows that sign-off draws, 36 of 120 in the
partition and 231 of 1,155 at the top.

Kit without SLVT
----------------

The block uses only the RVT and LVT cells of ASAP7. ``scripts/kit_setup.py``
copies the platform (``$FLOW_HOME/platforms/asap7``) and the kit's netlists
(``$PDK_ROOT/asap7/netlist``) into ``build/kit/``, leaving out every SLVT
file and the SLVT macros of each LEF. It fails if an SLVT cell is left in
any Liberty, LEF, CDL or SPICE file, and writes ``MANIFEST`` (a checksum of
each file copied) and ``DROPPED`` (what it left out). Every view of both
levels is made from this copy, and ``make kit`` redoes it whenever the
script or a file of the platform changes. The Vt census of the final
layouts counts no SLVT instance at either level, and an RVT share of 78.3%
in the partition and 84.1% at the top.

Views and rebuilding
--------------------

The folder ``handoff/`` holds the committed views of both levels. The
layout, the netlists and the parasitics are build outputs.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - committed
   * - ``handoff/<level>/<level>.lef``
     - abstract
     - yes
   * - ``handoff/<level>/<level>_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing model of each corner, from the routed layout with extracted
       parasitics
     - yes
   * - ``handoff/<level>/<level>_func.sdc``, ``_shift.sdc``
     - constraints of each mode, read on the routed layout
     - yes
   * - ``handoff/<level>/<level>_vt_census.txt``
     - Vt census of the final netlist and layout
     - yes
   * - ``build/<level>/6_final.gds``
     - layout, the top's with the partition's merged in
     - no
   * - ``build/<level>/6_final.def``
     - routed layout
     - no
   * - ``build/<level>/6_final.v``
     - netlist, also copied to ``views/<level>.v``
     - no
   * - ``build/<level>/views/<level>_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - parasitics
     - no

The corners are those of the kit's libraries:

====== ============ =============
view   supply       temperature
====== ============ =============
SS     0.63 V       100 °C
TT     0.70 V       25 °C
FF     0.77 V       0 °C
====== ============ =============

Each Liberty view is written in a session of its own corner. ASAP7 has one
RC rule set, so the three SPEF files hold the same extraction.

======================================== =====================================================
command                                  result
======================================== =====================================================
``make kit``                             the kit copy without SLVT in ``build/kit/``
``make``                                 partition routed, its GDS and views
``make LEVEL=esu``                       top routed on the partition's views, its GDS and views
``make views``, ``make LEVEL=esu views`` the views of one level from its routed layout
``make handoff``, ``make final-census``  the hand-off copies and the final Vt census
``make LEVEL=esu flat-timing``           flat timing of both levels in every mode at SS and FF
``make signoff``                         both levels from a clean checkout, sign-off and the
                                         project's own checks
======================================== =====================================================

The partition must be built before the top. Without the partition's own
views, ``make LEVEL=esu`` writes stand-in views from the partition's placed
layout into ``build/esu/views/``. Their figures are estimates, and they are
never handed over. The views in ``handoff/`` are the copies that a rebuild
from a clean checkout writes into ``build/<level>/handoff/``.
