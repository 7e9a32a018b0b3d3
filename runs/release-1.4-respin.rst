Release 1.4: top respin for the link's reset rules, spare cells
================================================================

Release 1.4 changes the link's reset behaviour (F2 to F4 of the release 1.2
review and the four-state orders that release 1.3's netlist failed) and gives
both levels spare cells. Each fix changes registers that the link controllers
or the executor write, so the top is synthesized and laid out anew as ``esu4``
around eight copies of ``esu_beam3``, release 1.3's partition laid out anew
with spares. The runs below were made in the working build at 8 threads
(layout) and 4 (checks), from the sources of commit ``0c59912``.

A first layout of ``esu_beam3`` without spares came out equal to release
1.3's partition but for the cell name, so that sign-off's ``frozen`` check
reported its start to be the final layout itself, and a first ``esu4`` on
release 1.3's link RTL passed every check but ``crossings``, which missed the
``c_open`` crossing that its configuration already named. Both levels' flows
were then run with the spares and the changed link.

The link change
---------------

``eco/link_respin.patch`` adds the core side's open level ``c_open``, behind
which alone the scenario ports open, gates the FIFO enables with the core's
synchronized reset, sends the scenario side to its acknowledge whenever it
sees ``c_req`` high, and sets the core side's waits to 74 and 16 cycles
(``doc/specification.rst``, reset rules of release 1.4). The 74 cycles come
from release 1.3's final netlist, which passes the four-state order with the
scenario pin falling 24 cycles after the core pin and fails from 32: its core
side reads the still unknown acknowledge after its 32 cycles and never
recovers.

The new logic's worst paths at SS on the slow view's parasitics (``make
LEVEL=esu4 link-timing``)::

   link_timing: slow setup u_command_fifo: 240.8 ps, u_response_fifo.write_binary[0]$_DFFE_PP_/QN to u_command_fifo.read_gray[1]$_DFFE_PP_/D
   link_timing: slow setup u_link_core_control: 345.5 ps, u_link_core_control.request_count[0]$_SDFFE_PP0P_/QN to u_link_core_control.request_count[1]$_SDFFE_PP0P_/D
   link_timing: slow setup u_link_scen_control: 940.8 ps, u_link_core_control.core_request$_SDFFE_PP1P_/QN to u_link_scen_control.u_core_request_sync.stage1$_DFF_P_/D
   link_timing: slow hold u_response_fifo: 40.2 ps, u_response_fifo.u_read_pointer_sync.stage2[2]$_DFF_P_/QN to u_response_fifo.write_binary[2]$_DFFE_PP_/SI

No path through the controllers comes near the period. ``c_open`` is taken
by the constraints' pattern ``u_link_core_control.core_*`` with ``c_req``;
without it synthesis timed it as a synchronous path and missed ``scen_clk``
by 127 ps.

The spare cells
---------------

``flow/place_spares.tcl`` runs the level's placement and stitching, then
adds the groups on a grid over the free rows (``doc/floorplan.rst``, spare
cells). Counts and spread on the final layouts, from the floorplan check:

========================================= ================ =======================
figure                                    ``esu_beam3``    ``esu4``
========================================= ================ =======================
groups                                    30               53 (west region 28)
spare cells without ties                  308 (1.05%)      544 (2.66%)
spare flops                               30, ``core_clk`` 49 ``core_clk``, 4
                                                           ``scen_clk``
clock gates                               8                14
farthest cell from a group (limit)        12.5 um (20)     26.6 um (30)
spare power on the workload               0.0326 mW        0.0553 mW
========================================= ================ =======================

The top's share is above the planned 2%: the strips and the center channel
need about 24 groups for a 30 um reach on their own, and the west region,
which holds most of the logic and both earlier ECOs, then needs more than
that to hold most of the groups.

The first top with spares failed sign-off's ``clocks`` check::

   fail port_skew/func/SS/core_clk: 0.064114 ns (at most 0.05555), g_beam[2].u_output.beam_out[9]$_DFF_P_/CLK at 0.435, mean 0.3709; 60 of 251 port registers over

The six groups of the east strip had been legalized into the 2.16 um clock
lane that the output registers' regions leave for the tree's leaf buffers
(``runs/esu-cts-output-lane.rst``). A group on a row span whose middle lies
in an ``output_*`` region now goes inside that region and joins its members
(``SPARE_REGIONS``). The first version of that rule tested any overlap of
span and region, so that every group on the full-width rows of the strips
and the channel moved to the east strip and 63 groups were added for reach;
the run was stopped at placement and the rule now tests the span's middle.
With the groups inside the regions the check passes at SS, TT and FF (port
skew 22.8 ps).

The dry count near the registers that releases 1.1 and 1.2 changed, found by
name in ``esu4`` (``make LEVEL=esu4 spare-reach``)::

   spare_reach: release 1.1: 17 of 17 changed registers found by name, 0 of 43 added gates (synthesis names gates anew)
   spare_reach: release 1.1: 62 spare cells of 5 groups within 30 um of a changed cell
   spare_reach: release 1.2: 27 of 27 changed registers found by name (1 by the name before their cell suffix), 0 of 59 added gates (synthesis names gates anew)
   spare_reach: release 1.2: 87 spare cells of 7 groups within 30 um of a changed cell

Five groups (35 gates of seven kinds, 10 inverters, 5 flops, 2 clock gates)
lie within reach of release 1.1's registers and seven (49 gates, 14
inverters, 7 flops, 3 clock gates) within reach of release 1.2's, fewer than
the 43 and 59 gates that those ECOs took as synthesis made them.

Before and after
----------------

Sign-off figures of release 1.3's release run against this build's
sign-off runs (power estimates on the SRAM views):

==================================== ============= ============= ============ ============
figure                               ``esu_beam2`` ``esu_beam3`` ``esu3``     ``esu4``
==================================== ============= ============= ============ ============
setup slack, SS                      +45.9 ps      +84.4 ps      +77.9 ps     +93.5 ps
hold slack, worst (FF)               +11.5 ps      +9.6 ps       +9.4 ps      +8.0 ps
cells, synthesis                     28,134        28,134        17,795       17,783
cells, final layout                  30,728        31,161        20,911       22,149
LVT share, final layout              19.2%         22.1%         16.0%        16.4%
power, workload                      19.98 mW      20.09 mW      168.31 mW    169.66 mW
power outside the SRAMs              7.459 mW      7.569 mW      n/a          n/a
static drop, worst rail              0.28%         0.27%         1.65%        1.75%
register clock arrival, SS / FF      220 / 127 ps  233 / 135 ps  336 / 200 ps 364 / 227 ps
==================================== ============= ============= ============ ============

``esu_beam3``'s power outside the SRAMs meets its goal of 7.571 mW by
0.002 mW. Of its 0.11 mW rise, 0.033 mW is the spares and 0.058 mW the clock
tree, which now also reaches the spare flops (``make LEVEL=esu_beam3
power-groups``).

Flat timing across ``esu4`` (``make LEVEL=esu4 flat-timing``): setup +59.4 ps
at SS in func mode (release 1.3: +38.2), hold +8.17 ps at FF (+10.25), shift
met at both corners. The partitions' registers are clocked 14.9 ps later at
FF than in release 1.3 (mean 252.3 against 237.4 ps) and 22.6 ps later at SS,
inside the top's flat hold margin of +30.7 ps into the partitions.

Own checks on the new layouts: Vt census (no SLVT), floorplan check with the
spare rules at both levels and its three fault runs, scan flush (chains of
12,024, 11,878, 11,731 and 999 flops at the top, 2 x 2,004 in the partition),
the eleven four-state orders on the copy's RTL and on ``esu4``'s final
netlist, clock latency of ``esu_beam3``, the lockstep test of ``esu_beam3``
against release 1.0's partition, the link sweeps, power by group, and both
abstracts against release 1.0's.

What failed or went unchecked
-----------------------------

* Several runs in this build read the copy ``build/eco4/src`` while another
  make wrote it again after a document had changed. Those sign-off runs
  failed with elaboration errors and were run again; the figures above are
  from runs that read a stable copy.
* The top's spare share is 2.66% against the planned 2%, for the reason
  above.
* The four-state orders hold the host's ``scen_tx_ready`` high and
  ``scen_rx_valid`` low (R3 of ``doc/design_review.rst``).
* The power figures rest on the SRAM placeholder views, as in release 1.3.
