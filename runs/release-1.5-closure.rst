Release 1.5: closing the 1.0 GHz grade
======================================

The grade is release 1.4's RTL with ``core_clk`` at 1.0 ns. Both levels were
run through release 1.4's flow with only the period changed (constraints
written by ``scripts/grade_sdc.py``), in the working build at 8 threads, and
their worst paths were sorted by class with ``make path-classes``
(``flow/path_classes.tcl``, slow corner for setup, fast for hold, on the
global routes). The partition closed as it came. The top missed by 4.2 ps on
the reference input at sign-off, which one change to its clock tree closed.
No Vt step, sizing rule or RTL change was added.

Partition
---------

``esu_beam_1g`` has release 1.0's outline, macro column and pins and release
1.4's settings. Synthesis at 1.0 ns gave 28,935 cells (release 1.4: 28,134),
and first placement a worst slack of +34.8 ps on ideal clocks, in a lane's
amplitude multiply. Classes at global route, worst setup at SS:

=============================== ========== ===============================================================
class                           slack ps   worst path
=============================== ========== ===============================================================
partition inputs                +59.5      ``bc_residual[2]`` to ``residual[2]``
partition outputs               +53.7      ``status[1]`` to the port
lane phase add                  +53.4      ``g_lane[4].u_lane.phase[18]`` to ``theta[10]``
into the SRAMs                  +157.8     ``u_target_list.active_bank`` to ``u_bank_a.u_macro/wd_in[35]``
out of the SRAMs                +234.9     ``u_bank_b.u_macro/rd_out[48]`` to ``u_bank_a.u_macro/wd_in[48]``
every path                      +44.8      ``g_lane[0].u_lane.amplitude[10]`` to ``i_high[19]``
hold at FF, every path          +11.1      ``u_seed_unit.load_timer[1]`` to ``slope[20]`` (scan input)
=============================== ========== ===============================================================

Sign-off (``build/signoff/esu_beam_1g-record``) gives +61.8 ps setup, in
the same multiply, and +7.3 ps hold at FF. The command gate's enable from
``bc_cmd_valid``, the only port path that the review expected near its 35%
inside share, has +92.1 ps at SS, so the 65/35 split stays.

Top: the reference input
------------------------

``esu_1g`` has release 1.0's floorplan and pins and release 1.4's settings.
With the flow unchanged (build ``esu_1g_plain``) sign-off failed one check::

   fail setup/func/SS: -0.004248 ns (at least 0), ref_i[3] to u_tracker.u_ref_capture.sample_i[3]$_DFF_P_/D; 5 of 9658 endpoints miss, by 0.009545 ns in all

The path at SS, from the register whose clock arrival is nearest the mean::

   0.3745 ^ u_tracker.u_complex_multiply.q_sin_low[3]$_DFF_P_/CLK    reference, mean arrival
   0.7220   1.0965 v input external delay
   0.0363   1.1375 v input7/Y (HB1xp67_ASAP7_75t_R)
   0.1030   1.2405 v hold7062/Y (HB4xp67_ASAP7_75t_R)
   0.0390   1.2795 v hold7361/Y (HB1xp67_ASAP7_75t_R)
            1.3244 ^ u_tracker.u_ref_capture.sample_i[3]$_DFF_P_/CLK   capture, 50 ps before the mean

Of the 330 ps that the first stage takes in release 1.4, about 150 ps are
hold delay, not buffer and wire. At FF the capture registers were clocked
23 ps after the reference register (221.9 against 199.4 ps), so the input,
whose minimum delay is 0, needed 19 ps of hold delay there; the smallest
hold buffers that repair uses give 44 ps at FF and 103 ps at SS. The first
stage therefore cannot be closed by clocking the capture registers later,
which would only raise the hold delay and cost the second stage the same
time.

The fix clocks the 25 capture registers (``sample_valid``, ``sample_i``,
``sample_q``) earlier instead. ``flow/esu_1g/reference_clock.tcl``, run in
the clock tree step before legalization, hangs them on a BUFx8 of their own
on the net two levels above their leaf, in place of the leaf and its driver.
They are then clocked about 28 ps earlier at FF, and repair puts only two
HB1xp67 (55 ps at SS) on ``ref_valid`` and none on most data bits. The
registers are listed under ``[[timing.offset]]`` in ``signoff/esu_1g.toml``,
since they sit 46 ps before the port registers' mean at SS, against the
clock check's window of 50 ps. Classes at global route, before and after:

=============================== ============= ============= ==============================================
class                           before ps     after ps      worst path after
=============================== ============= ============= ==============================================
reference input, first stage    -0.8          +37.3         ``ref_valid`` to ``sample_valid``
reference input, second stage   +47.8         +15.6         ``sample_i[7]`` to ``i_sin_high[18]``
tracker loop                    +44.3         +19.6         ``multiplicand[13]`` to ``new_f0[43]``
beam outputs                    +133.8        +155.6        ``beam_out[24]`` register to port
into the partitions             +157.2        +160.7        scan lockup latch to ``scan_in[0]``
out of the partitions           +116.2        +138.4        ``scan_out[1]`` to a lockup latch
link and executor               +164.4        +91.0         ``beam_status_seen[0]`` to ``cmd_data[29]``
hold at FF, every path          +9.7          +8.3          ``beam_status_seen[8]`` to a scan input
=============================== ============= ============= ==============================================

The second stage lost what the first gained less the hold delay removed:
launched 28 ps earlier at FF, its short branches (the capture registers
also feed the framing counter and the complex multiply's low halves) took
hold buffers, which cost it about 30 ps at SS. It stays the worst path of
the top. The tracker loop and the link moved with the placement, which the
changed netlist after the tree perturbs; both keep their margin.

Sign-off after the fix: setup +27.7 ps (second stage), hold +8.1 ps, the
reference input +37.3 ps and the clock check passing with the offset
listed. Flat timing across both levels (``make LEVEL=esu_1g flat-timing``):
setup +15.8 ps at SS on the same second-stage path and hold +8.3 ps at FF,
against +59.4 and +8.2 ps in release 1.4.

Vt choice
---------

The grade keeps release 1.4's rule for threshold voltages, which is a step of
the flow and needed no change. Synthesis maps from the slow corner of both
the RVT and the LVT library, and timing repair after the tree and at global
route sizes a cell, or swaps it to the other flavor, only on a path below
the setup margin of 15 ps. Every other cell keeps its flavor, spare cells
are always RVT, and no SLVT cell is in the kit copy. The final RVT shares
are 74.0% in the partition and 81.3% at the top (floor 30%), from the Vt
census of the hand-off.

Sign-off
--------

Both levels at the release bars, after their ``--record`` runs had written
``runs/signoff.csv``, with the hand-off copies committed::

   SIGNOFF PASS esu_beam_1g: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS esu_1g: 32 passed; not applicable: antenna, faults

Power by group against release 1.4 (``make LEVEL=esu_1g power-groups``,
lines of the top's report)::

   group (mW)                       before     after  difference
   macro g_beam[0].u_beam          20.0923   22.3521     +2.2598
   registers u_tracker              2.6213    2.8533     +0.2320
   clock tree                       2.0091    2.1515     +0.1424
   logic u_tracker                  0.9473    1.0673     +0.1200
   repair rebuffer                  1.0151    0.9566     -0.0585

Results against release 1.4
---------------------------

============================== ============== ================ ============== ==============
figure                         ``esu_beam3``  ``esu_beam_1g``  ``esu4``       ``esu_1g``
============================== ============== ================ ============== ==============
period, ns                     1.111          1.0              1.111          1.0
setup slack at sign-off, ps    +84.4          +61.8            +93.5          +27.7
hold slack at sign-off, ps     +9.6           +7.3             +8.0           +8.1
synthesized cells              28,134         28,935           17,783         18,364
standard cells, final          31,161         31,973           21,610         22,083
RVT share, final               77.9%          74.0%            85.1%          81.3%
power on the workload, mW      20.09          22.35            169.7          188.4
logic power, mW                7.57           8.48             n/a            n/a
static drop, worst rail        0.27%          0.29%            1.75%          1.97%
============================== ============== ================ ============== ==============

Power rises with the clock (11%) and the partition's logic another 1% with
its larger netlist; both stay inside the grade's goals (22.8 and 8.83 mW in
the partition, 193 mW at the top).

Not done or not checked
-----------------------

- The reference capture registers' offset rests on the tree built for this
  netlist. A rebuilt tree gives another tap, so the check's window and the
  hold on ``ref_valid`` must be read again after any change to the top.
- Power rests on the SRAM placeholder views, as in every release.
