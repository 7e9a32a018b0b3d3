Floorplan, clocking and power
=============================

Both levels are placed from scripts that find every object by query. The
partition is hardened once and placed eight times at the top.

Partition
---------

The outline is fixed from the first synthesis at ``TARGETS`` = 5 (see
``runs/targets_sizing.rst``): 3,269 um² of logic, 292 um² more for the scan
flops that replace the plain ones, 62 um² of taps and 1,756 um² of SRAMs at
53% starting utilization give a core of 10,150 um². At 1:2 that is a core of
71.226 x 142.56 um (1,319 sites by 528 rows) inside a die of 73.386 x
144.72 um, with a 1.08 um margin on every side.

The three SRAMs stand in one column flush with the east edge of the core,
bank B to the south, the history macro in the middle and bank A to the north,
all in R0 so that their pins (left edge, M4) face the logic. The column is
2 x 42 + 42 um of macros and two 0.54 um gaps, 127.1 um of the 142.6 um core,
centred, on a 2.16 um grid that puts the macros on rows and their pins on M4
tracks. A keep-out of 2.16 um on the west side and 1.08 um to the north and
south leaves room for the hold buffers that the SRAM inputs need.

========================== ======== =============================================
pins                       edge     place
========================== ======== =============================================
``core_clk``, ``rst_n``    south    middle of the die
``bc_*``, ``status``       south    west of the macro column, buses in order
``scan_en``, ``scan_in``   south
``out_i``, ``out_q``       north    west of the macro column
``scan_out``               north
========================== ======== =============================================

Signals use M1 to M6. The grid has M1 and M2 rails, M5 straps (0.12 um at
5.4 um) and M6 straps (0.288 um at 5.4 um), and M7 straps (0.544 um at
10.8 um) that are the supply pins, which the top's M8 straps cross. V6 cuts
are placed at a pitch of 0.34 by 0.08 um, because the kit's deck wants more
room between them than the default array gives. Over the SRAMs a macro grid
joins their M4 rails to M5.

.. figure:: ../runs/esu_beam_final.png
   :width: 240
   :alt: routed partition with the SRAM column on the east edge

   The routed partition (``make run-pictures``), north up. The three SRAMs
   stand in the east column, with the history macro in the middle. Its
   pins on the west edge are reached through the keep-out beside the
   column, where the wires into the three macros crowd together. Clock,
   reset and the broadcast bus enter on the south edge, and the beam outputs
   leave on the north edge.

Top
---

The top's outline is the sum of its regions:

================================ ============ ===========
part                             width (um)   height (um)
================================ ============ ===========
die margin, both sides           2.16         2.16
west region                      30.024
four partition columns           293.544
three column channels            13.122
east output strip                8.64
south and north strips                        19.44
two partition rows                            289.44
center channel                                9.99
total                            347.49       321.03
================================ ============ ===========

The north row holds beams 0 to 3 from west to east in R0 and the south row
beams 4 to 7 in MX, so that every partition's south edge, with its broadcast
pins, faces the center channel. The columns start at x = 31.104 + 77.76c um,
on a 0.432 um grid that puts the partitions' pins on the top's tracks.

The center channel (37 rows) holds the ``core_clk`` trunk and each column's
broadcast register stage, in a placement region under that column's
broadcast pins. The column channels (4.374 um) carry only scan links and
supplies, and have no rows. The west region holds reference capture, the
tracker, the link and the executor, with the reference registers in a region
at the middle of the west edge (55 ps from pin to flop). The north row's
outputs run east in the north strip, the south row's in the south strip, and
both end in the output registers in the east strip, each beam's in a slice
beside its ``beam_out`` pins. The east strip is 8.64 um wide, more than one
M9 strap pitch plus a strap, so every row in it lies under a strap of each
net. A 2.16 um lane on the strip's west side stays outside the output
regions, for clock and repair buffers; without it the output registers were
clocked 40 to 90 ps late.

``beam_out`` is on the east edge in beam order, bit 0 of beam 0 northmost.
The reference pins sit at the middle of the west edge, the link and
``scen_clk`` to the north of them and ``core_clk``, ``core_rst_n`` and scan
to the south. Signals use M1 to M7.

Utilization
-----------

The die utilization of the top (80.0% at placement) counts the eight
partitions, so the top's own logic is measured region by region. A region's
utilization is the standard-cell area placed in it over its free row area,
which leaves out the partitions, their halos and the placement blockages.
Taps count as cells, and a cell that straddles two regions is split by area.
A placed layout has no fill, and fill and decaps would be left out.

================ ============= ============== ============ ===========
region           rows (um²)    cells (um²)    taps (um²)   utilization
================ ============= ============== ============ ===========
west region      9,416.9       2,477.9        83.1         26.3%
center channel   2,898.0       460.9          6.5          15.9%
north strip      2,898.0       27.3           6.5          0.9%
south strip      2,898.0       28.5           6.5          1.0%
east strip       2,598.2       180.2          65.8         6.9%
column channels  no rows       0              0
all regions      20,709.0      3,174.8        168.3        15.3%
================ ============= ============== ============ ===========

The figures are those of ``make check-floorplan`` on the placed layout built
from commit ``d95997f``.

No requirement sets a bound on these figures, so the bound is taken from
placement. Global placement spreads the cells to a target density of
``PLACE_DENSITY`` (0.55) in every bin, so a region whose mean is above 55% is
denser than the target somewhere. Such a region has been filled past the
target by a placement region or by repair after placement, and is too small
for its logic. The check fails on a region above 55% and on any cell in a
region without rows. The west region, which holds most of the top's logic, is
at half the bound.

Power
-----

The static drop is shared out as 0.5% inside a partition and 2.0% at the
top, 2.5% per rail in all. The top is fed from a bump array over the block,
one VDD and one VSS bump every 50 um in each direction, offset by 25 um and
centred on the die, each a 16 um pad. M9 straps (1.6 um, each net every
6.25 um) lie two under every pad, and the drop analysis is fed at the points
of those straps under each pad (``scripts/bump_sources.py``). M8 straps run
only over the partitions, in a macro grid that joins their M7 supply pins to
M9. The top's own rails are fed by via stacks straight from M9, because M8
parallel to the rails would block the stacks. In the west region, where the
bump array leaves the VSS rails far from a fed strap, a 0.2 um M8 wire on
each VSS rail ties it to the nearest VSS strap; this took the VSS drop there
from 8.2% to 0.87%. Rail stacks under the M9 strap that straddles the east
edge of column 3 are removed, since they met the partition's M8 grid. For the drop analysis each
256x64 SRAM counts 4 mW and each 256x32 SRAM 2.5 mW.

Clocks and scan
---------------

``core_clk`` enters on the west edge and runs along the center channel to
the columns. The top's tree is built with a skew bound of 50 ps and leaf
clusters of 30 um, and balances the top's registers against the partitions'
clock pins, behind which the partitions' registers sit about 211 ps at SS. ``scen_clk`` serves only the link's receiver and transmitter in
the west region. Each partition has two scan chains stitched by placement.
The top has four chains: three join the top's ``core_clk`` flops with the
partitions' chains column by column, north partition first, with a lockup
latch (DLLx1) wherever a chain passes between the top's and a partition's
clock arrival, and the fourth holds only the ``scen_clk`` flops, so that no
chain mixes clocks. ``scan_in[3]`` and ``scan_out[3]`` are timed against
``scen_clk``. ``scan_en`` gets a buffer tree at each level.

Port budgets
------------

The partition's ports give the outside 65% of the period and the inside 35%,
in both directions, counted from the mean clock arrival at the port
registers. At the top the reference inputs have 0.722 ns, the beam outputs
0.5 ns and the link 1.44 ns in and out. The resets are asynchronous and are
bounded by one ``core_clk`` period; the crossings (FIFO pointers, FIFO words
and the handshake's request and acknowledge) are bounded by one ``core_clk``
period with the hold check cut.

Spare cells
-----------

Both levels contain groups of spare cells for metal-only ECOs. They are added by the placement step
(flow/place_spares.tcl). That step first runs the level's normal placement and scan stitching
(flow/place.tcl), so the spares stay off the scan chains. Each group contains the cells below, all RVT,
with every input tied low through the group's own TIELOx1 and every output left open. A TIEHIx1 in each
group gives an ECO a constant one.

.. list-table::
   :header-rows: 1

   * - cell
     - per group
     - use in an ECO
   * - NAND2xp5
     - 1
     - NAND, AND with an inverter
   * - NOR2xp67
     - 1
     - NOR, OR with an inverter
   * - INVx1, INVx2
     - 1 each
     - inversion, mux select
   * - BUFx2
     - 1
     - repeater on a new or longer net
   * - AO22x1
     - 1
     - 2:1 multiplexer (one select input through an inverter); the kit has no mux cell
   * - AOI21xp5, OAI21xp5
     - 1 each
     - and-or and or-and terms
   * - XOR2xp5
     - 1
     - parity, compare, conditional inversion
   * - SDFHx1
     - 1
     - register on the clock of the logic beside it
   * - ICGx1
     - every fourth group
     - clock gate
   * - TIELOx1, TIEHIx1
     - 1 each
     - tie of the group's inputs; constant for an ECO

Spares are named spare_<group>_<cell>, for example spare_12_nand2, spare_12_inv_2 and spare_12_sdfh.
An ECO script finds them with ``get_cells spare_*``. Groups are numbered from the south edge up and from
west to east within a row. Every spare except the flop is dont_touch, as are the tie nets. The flop is
left free because the clock tree builder stops on a dont_touch sink (ODB-0370). After legalization
every spare is marked FIRM, so later legalization cannot move a group out of reach. The spare flop's
clock pin is connected to the port net of the clock of the nearest working flop, and the clock tree
builder then hangs it on the nearest leaf buffer. In the routed partition the 30 spare flops sit on
leaf buffers of the core_clk tree (23 on BUFx8, 7 on BUFx4). The clock gate's CLK, ENA and SE are tied
low. It takes no clock power and is not a timing endpoint.

Spare grid
~~~~~~~~~~

The grid is laid over the bounding box of the free standard-cell rows. That box is divided evenly into
steps no larger than the pitch, and one point is placed at the centre of each step. A point that falls
on a macro, partition or blockage moves to the nearest free row. It is dropped if it lands within half
a step of a point already kept, or if no working cell lies within the reach of it. If any working
cell is still farther than the reach less SPARE_REACH_MARGIN (3 um) from every point, a group is
placed beside the farthest such cell, and this repeats until no such cell remains. After
legalization the same test is repeated against the full reach, using the groups' actual centres.

On a square step of side s, the farthest point is s/√2 from the centre. A 20 um reach would allow
steps up to 28 um. The partition uses 20 um, which is the denser grid that about 1% of its cells asks
for. The top's strips are narrow (9.7 to 10 um), so along a strip a group covers about
±26 um, and a 50 um pitch is used there. The west region holds 15,600 of the top's 20,200 cells and
both earlier ECOs, and it has a grid of its own at 23 um.

.. list-table::
   :header-rows: 1

   * - 
     - esu_beam3
     - esu4
   * - reach required
     - 20 um
     - 30 um (own regions)
   * - SPARE_PITCH
     - 20 um
     - 50 um; 23 um in the west region (SPARE_DENSE_BOX)
   * - grid
     - 4 x 8 steps of 17.8 x 17.8 um over 71.2 x 142.6 um
     - 7 x 7 steps of 49.3 x 45.6 um; west region 2 x 14 steps of 15.0 x 22.8 um
   * - grid points
     - 32
     - 70 (42 + 28)
   * - groups kept / added for reach / added after legalization
     - 30 / 0 / 0
     - 50 / 3 / 0
   * - groups
     - 30
     - 53: west region 28, center channel 7, north strip 6, south strip 6, east strip 6
   * - clock gates
     - 8
     - 14
   * - spare flops
     - 30 on core_clk
     - 49 on core_clk, 4 on scen_clk
   * - spare cells without ties
     - 308
     - 544
   * - tie cells
     - 60
     - 106
   * - share of the level's cells (taps left out)
     - 1.05% of 29,453
     - 2.66% of 20,488
   * - farthest cell from a group (measured)
     - 12.5 um
     - 26.6 um (g_beam[3].u_output.beam_out[19], east strip)
   * - spares in every later DEF (4_cts to 6_final)
     - 368 of 368
     - 650 of 650

In the east strip a group goes inside the output registers' region of its
rows and joins its members (``SPARE_REGIONS``), so that the 2.16 um clock
lane beside the regions stays free for the leaf buffers of the output
registers. Legalized into that lane, the groups pushed the leaves out and the
output registers came 64 ps late at SS, past the port skew bound
(``runs/release-1.4-respin.rst``).

The four scen_clk spare flops are in the north half of the west region, beside the link receiver and
transmitter. Each spare flop is on the same clock as its nearest working flop. The check verifies this,
so a respin that moves the link moves the spares' clocks with it.

The 30 clocked spare flops cost the partition about 0.03 mW of its 0.11 mW power margin.

