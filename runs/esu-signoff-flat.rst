Top sign-off, flat timing and scan flush
========================================

The routed top (``build/esu/6_final.def``, GDS merged with the partition's
``build/esu_beam/6_final.gds`` and the kit's cells) was judged by two whole
sign-off runs, after a run of the timing checks alone.

The timing checks alone (slack, electrical, clocks, sdc, constrained,
exceptions, crossings) failed only ``crossings``, on the resets in shift mode,
which the configuration listed for the functional mode alone::

   fail unlisted/shift: 2 crossings with no [[crossing]] entry: core_rst_n (asynchronous)
   to u_core_reset_sync.stage1 (core_clk), scen_rst_n (asynchronous) to u_scen_reset_sync.stage1 (scen_clk)

The first whole run failed ``ir``, ``equiv``, ``rtl``, ``levels`` and
``record``::

   fail drop/VSS: 8.2127 % (at most 2), 57.5 mV at clkbuf_0_core_clk (2.106, 152.28)
   fail macros: 16 of 528 macro inputs differ from the synthesised netlist: g_beam[7].u_beam/scan_in[1], ...
   error registers: 207 of 4562 registers' next states are undecided, with differences elsewhere

The drop is mended in the grid (``esu-grid-west-feed.rst``). The partitions'
``scan_in`` pins are tied low in the RTL and joined to the chains in the
layout, so the configuration now holds them low for the comparison, as it
holds ``scan_en``. The undecided registers of the chirp estimator were then
covered by the random runs.

The second run passed 29 checks and failed two::

   FAIL  levels       0 of 1 items passed
           fail esu_beam: no run of its own has judged this GDS; see 'signoff help levels'
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for esu: run once with --record, and commit it

Neither is a fault of the layout. The partition needs a whole sign-off run of
its own on the GDS that the top merges, and the run table needs its row.

=========================== ============== ==============
figure                      run 1          run 2
=========================== ============== ==============
setup WNS, func SS          +82.0 ps       +80.9 ps
hold WNS, worst (FF)        +9.6 ps        +9.4 ps
port skew, core_clk SS      13.8 ps        15.9 ps
clock slew, TT              48.1 ps        48.1 ps
IR drop VDD / VSS           1.33 / 8.21 %  1.33 / 0.87 %
router violations           0              0
drc (231 of 1155 windows)   pass           pass
lvs                         pass           pass
placed cells                20,884         20,884
cell area (um^2)            3,096          3,096
wire length (um)            195,574        195,574
=========================== ============== ==============

Timing here is the top's, with each partition as its hand-off Liberty view.

Flat timing
-----------

``make LEVEL=esu flat-timing`` reads both levels' routed netlists, links the
top, reads the partition's parasitics of the corner into each of the eight
instances, and the top's own. One session times one mode at one corner (slack
in ps, TNS 0 in every case):

====== ====== ============ ========== ======================= =======================
mode   corner setup WNS    hold WNS   into partitions         out of partitions
                                      (setup / hold)          (setup / hold)
====== ====== ============ ========== ======================= =======================
func   SS     +53.8        +30.7      +213.1 / +126.9         +153.7 / +128.4
func   FF     +204.7       +10.2      +376.0 / +30.7          +306.2 / +69.4
shift  SS     +3617.7      +30.7      +3617.7 / +126.9        +4598.2 / +128.4
shift  FF     +4286.8      +10.2      +4286.8 / +30.7         +4750.7 / +69.4
====== ====== ============ ========== ======================= =======================

core_clk reaches the top's 3,576 registers at 323 to 372 ps (mean 352) at SS
and 189 to 220 ps (mean 208) at FF. The partitions' registers are reached at
357 to 409 ps at SS and 209 to 255 ps at FF, so they lie 11 to 41 ps behind
the top's mean at SS and 7 to 38 ps at FF. Flat setup is 27 ps worse than the
top's own (on a reference input, whose budget counts from the mean of all
registers, the partitions' included). The worst hold, +30.7 ps at SS and +10.2
ps at FF, is a shift path in both cases, inside a partition at SS and in the
top's executor at FF.

Scan flush
----------

``make LEVEL=esu scan-flush`` traces and shifts all four chains through the
top's netlist and the partition's routed netlist, lockup latches included. It
first failed twice: the scan tracer found no Liberty for the partition's
SRAMs, which the top does not read, and chain 3 never followed its input,
because only ``core_clk`` took the shift clock. The top now adds the SRAM
views for the flush and lists both clocks in ``CLOCK_PORTS``.

===== ======== ========= ============= ======
chain flops    inverted  bits compared result
===== ======== ========= ============= ======
0     12,024   no        256           pass
1     11,877   yes       403           pass
2     11,729   yes       551           pass
3     996      no        11,284        pass
===== ======== ========= ============= ======

Not checked: crosstalk (no tool here judges it), the drop of a partition and
the top together, and DRC outside the 231 sampled windows.
