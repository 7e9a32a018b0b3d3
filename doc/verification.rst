Verification
============

The reference model (``model/esu_model.py``) is bit-exact at the beam outputs
and in the link responses. It writes each bench run's stimulus and expected
outputs to ``tests/cases/NAME/``, and the self-checking testbench
(``tb/esu_tb.sv``) replays them on the RTL and compares ``beam_out`` with the
expectation in every cycle that is marked for checking. The bench also checks
the link protocol and the reset behaviour of :doc:`interface` on its own.

Case files
----------

Both clocks start low at time 0, with their first rising edge at half a
period: ``core_clk`` at the period that ``+period_ns`` gives (1.111 ns) and
``scen_clk`` at 3.2 ns. All files are read with ``$readmemh``, one value per line, cycle 0 first. Core
cycle k is the k-th rising edge of ``core_clk`` after the bench starts the
clock. The bench applies stimulus line k after edge k, so the design registers
it at edge k+1 ("in cycle k" in :doc:`specification`).

``meta.hex``
   Line 0: number of core cycles. Line 1: number of link words. Line 2:
   number of response words. Line 3: flags, bit 0 set when
   ``expect_alt.hex`` exists.

``stim.hex`` (7 digits)
   [26] ``scen_rst_n``, [25] ``core_rst_n``, [24] ``ref_valid``, [23:12]
   ``ref_i``, [11:0] ``ref_q``.

``expect.hex`` (58 digits)
   [231:228] segment, [224] check, [223:0] expected ``beam_out`` in that
   cycle. Cycles with check 0 are not compared (reset windows, the start of
   a run). Segment 0 must match ``expect.hex``. A cycle of segment k > 0 may
   match either ``expect.hex`` or ``expect_alt.hex``, but every cycle of one
   segment must match the same file. This covers a commit whose effect may
   fall on either of two chirps.

``link.hex`` (16 digits)
   [63:56] flags: bit 0 last, bit 1 first word of a packet, bit 2 send this
   packet only when every earlier response has arrived. [55:32] the earliest
   core cycle at which the packet may start. [31:0] the word. The bench sends
   words in order with ``scen_rx_valid`` and holds them until accepted.

``resp.hex`` (9 digits)
   [32] last, [31:0] the expected response word, in order.

The bench's host ignores ``core_rst_n``, as a real host cannot see it. It
keeps offering the words of a request that a core reset cut and finishes the
packet once ``scen_rx_ready`` returns; such a packet, and one whose header was
taken after the core reset began, must never be answered. After a scenario
reset, its own, the host abandons the packet it was sending. Without a seed,
the host stalls on the header of a two-word response from 32 cycles before
each core reset until 80 cycles after it, so that the unseeded
``reset_core`` run ends a cut response with the abort word. Line 4 of
``meta.hex`` gives the most lanes producing an echo at once over all beams,
which the workload run prints as ``FIGURE active_targets``.

Runs
----

Each run is a plusargs entry of ``design.json``, ``+test=NAME`` with optional
``+seed=N`` (random back-pressure on ``scen_tx_ready`` and random link gaps).
The run ends with ``BENCH PASS`` or ``BENCH FAIL``. A watchdog fails a run that
exceeds its cycle count by 20,000 cycles.

============= ==============================================================
run           purpose
============= ==============================================================
workload      every lane of every beam active over several chirps; prints
              ``FIGURE beam_msps`` and ``FIGURE active_targets``
delays        targets at d = 0, small, fractional and ``D_MAX`` (R1); a
              slope estimate with bits below bit 10 (GK 28) against
              targets whose k*d sets bit 10
chirps        first samples, alternating up and down chirps with ALT, the
              step limit (R8, R9); acquisition from 45 MHz after reset;
              step sums just past the limit on either side; a zero-beat
              tone after a core reset that parks the NCO on one table entry
short         chirps shorter than ``CHIRP_MIN``, a start during seeding (R10),
              chirp end muting (echoes end with the chirp)
lists         commit and write in each cycle of the seed window, two
              successive partial updates, cleared lists after reset (R5, R6)
link          malformed and unknown packets, back-pressure both ways,
              configuration write and read of every register
reset_core    core reset alone in mid-traffic at its minimum length, a
              response cut off, defaults after reset, first access after
reset_scen    scenario reset alone in mid-traffic, no stale response
reset_both    both resets overlapping at offsets from -12 to +12 cycles
              across link transfers
saturation    saturation and gain, status reads right behind each clear
reset_core    the same with ``+seed=36``: random link gaps and back-pressure,
+seed=36      and a request packet cut by the core reset
link +seed=2  the link run with random gaps and back-pressure both ways
============= ==============================================================

Release 1.1
~~~~~~~~~~~

Release 1.1 runs the same twelve runs from the patched copy
(``build/eco/src``, made by ``make eco-source`` from ``eco/lock_rule.patch``).
The patch changes the model's lock rule and appends the lock detector's cases
to run ``chirps``, which grows to 124,000 cycles:

* ``ALT`` set before the first chirp after a core reset alone and after both
  resets, with the first down chirp in a lock window;
* a tone that steps by 60 MHz in mid-chirp, with a lock window from the step;
* errors just inside (230) and just outside (300 units of 2^-12 cycle) the
  good band on a locked loop, read as ``LOCKED``;
* alternating chirps of 56 samples at a ``CHIRP_MIN`` of 64, and of 100
  samples with a one-sample chirp between;
* a chirp of 65,535 samples with phase noise near the good band's edge and a
  bad sample in about 500, which must keep ``LOCKED``.

In each lock window the testbench reads the tracker status every 64 cycles
and prints ``FIGURE relock_samples``. Case generation fails unless the model
returns to ACQUIRE within 256 samples of each window's start and sets
``LOCKED`` within 512 for good. The run fails on release 1.0's rule.

Release 1.2
~~~~~~~~~~~

Release 1.2 runs the same runs from the copy with both patches
(``build/eco2/src``, made by ``make eco2-source``). Its patch changes how
every run powers up: both resets fall together in the first cycle,
``core_rst_n`` rises after 4 cycles and ``scen_rst_n`` after 9 (10 ns, the
first whole cycle past three ``scen_clk`` cycles), so the core side leaves
reset before the scenario reset has acted. In run ``link`` ``scen_clk`` also
starts 16 core cycles late, held by bit 27 of the stimulus lines, and
``scen_rst_n`` stays low for 9 cycles from its start. The first packet of
every run reads ``ERROR_COUNT``, which must be 0. A word left in the command
FIFO at power-up and executed counts there, so a handshake that executes
unknown commands fails every run that checks responses.

The bench's own run starts every register at 0, where the fault cannot
show. Sign-off's gate simulation runs the same cases from three random start
states and from all ones. Run with those commands outside sign-off, release
1.1's synthesized netlist fails the power-up cases from each of the three
random starts, and its final netlist from one (seed 2, run ``link``); all
ones never shows the fault, because the
scenario side's first edge then clears its write pointer. Over 200 random
starts of release 1.1's RTL, run ``link`` failed 61 times and each other run
with checked responses 5 times; release 1.2's RTL passed 2,400 runs. The
failure reads::

   ERROR: response word 1 mismatch: expected 00000000 last 1, got 00000001 last 1

Sign-off of ``esu_eco2`` plants release 1.1's handshake into the copy
(``tests/faults/eco2_release_1_1_link.patch``), synthesizes it, and requires
``gatesim`` to fail.

Handshake proof
~~~~~~~~~~~~~~~

``make -f tests/formal/formal.mk prove-handshake`` proves the power-up rule of
:doc:`specification` with SymbiYosys, outside ``make signoff``. The harness
``tests/formal/handshake/handshake_formal.sv`` holds both reset synchronizers,
both controllers, both FIFOs and, in place of
``rtl/synchronizer.sv``, a synchronizer whose first stage may take a bit's
value from before a change. Registers start unconstrained. Each clock may
start late and then toggles at least once every three steps; each reset pin
is low from the start for at least its minimum number of edges and rises
once. Receiver, executor and transmitter are free within the controllers'
enables.

============================= ============ ===================================================
task                          engine       claim
============================= ============ ===================================================
safety                        PDR          no take or respond enable, once the core reset has
                                           acted, before both sides have cleared their pointers
                                           without using them since
rise                          PDR          with ``scen_clk`` periods of two to three
                                           ``core_clk`` periods and no traffic, the state at
                                           the step where the later reset pin rises lies in a
                                           stated set: the later side holds its reset values,
                                           the earlier side's outputs agree with its state,
                                           and a side that has cleared has zero pointers
bound                         BMC, 262     from every state of that set, the link is open
                              steps        within 128 ``core_clk`` edges (at two steps an edge,
                                           the check covers all of them); the proved safety is
                                           taken as given on its runs
case                          BMC, 160     the failing case of the design review: no violation
                              steps
============================= ============ ===================================================

Together, rise and bound give the completion bound from an unconstrained
power-up state. An open link stays open, since without a reset neither side
raises its request again. One PDR proof of the whole bound ran for more than
an hour in several settings without an answer, which is why it is split. The
bound check fails at 96 edges (the target requires that too): a core side
that starts again from its restart path opens 97 edges after the later reset.
The review's simulations measured at most 81.1 cycles.

On release 1.1's RTL the safety proof and the case must fail with a trace,
and the case's trace is the review's: the core side leaves reset, takes the
stale acknowledge, waits 32 cycles beside a scenario side that has restarted,
and drains with the write pointer at 3 and the read pointer at 0
(``runs/eco-link-handshake.rst``). On release 1.2's RTL all three must pass.
An undecided engine or a time-out fails the target.

The four-state reset simulation of release 1.2 (``make LEVEL=esu_eco2
reset-sim reset-sim-netlist``, part of ``make signoff``) runs the top's RTL and
final netlist with both resets at their minimum lengths falling together, the
scenario reset falling 12 cycles after the core's, and the core reset falling
8 cycles after the scenario's, and fails unless the link opens. With the core
reset falling more than 9 cycles after the scenario's, the scenario side
leaves reset while the core's ``c_req`` is still unknown, and the gates keep
that unknown; the proof covers those orders in two states.

Release 1.3
~~~~~~~~~~~

Release 1.3 runs the same runs from the copy with the three patches
(``build/eco3/src``, made by ``make eco3-source``) on the partition
``esu_beam2``. Its sign-off passes all twelve bench runs, the mutant check
(2 of 2 items) and gate simulation (24 items). The bench reaches some of the
cases in which a stopped macro clock matters only rarely or not at all
(:doc:`design_review`, Q1 and Q4), so a lockstep test compares the revised
partition with release 1.0's.

``make -f tests/memory_gate/memory_gate.mk lockstep`` simulates
``tb/memory_gate/esu_beam2_lockstep_tb.sv``, which holds release 1.0's
``esu_beam`` and the copy's ``esu_beam2`` on one clock with the same inputs.
``scripts/rename_modules.py`` gives every module of the copy but
``esu_beam2`` the suffix ``_gated``, so that both elaborate together. The
stimulus is steered by release 1.0's pins and state alone. It contains chirp
starts with their chirp words, a random residual, and a host that keeps the
executor's rule for list writes and commits, with commits placed just before
a seed read and list writes in the cycles of a seed read. The command bus
carries random values in cycles with ``bc_cmd_valid`` low. ``scan_en`` is
raised for 1 to 48 cycles about once in 1,500 cycles, and six resets of 2 to
6 cycles are applied during the run, the second in a copy and the third in a
seed read.

From the release of the first reset the test checks in every cycle that:

* ``status``, ``out_i`` and ``out_q`` of both partitions are equal and known;
* each macro's clock rises once in a cycle whose ``ce_in``, reset or
  ``scan_en`` was high before the edge, and not at all otherwise (gate
  errors);
* in a cycle without a clock edge, each macro's read data equals that of
  release 1.0's macro (held data errors).

It also counts the cases below and fails if any of them was not hit or
fewer than two resets were applied. With seed 1 the run covers about
1,000,000 cycles in 17 s and ends with no mismatch, gate error or held data
error.

================================================= ===========================
case                                              count, seed 1
================================================= ===========================
chirps                                            827
swaps                                             470
seed reads in the first cycle after a swap        155
commits during a seed read                        64
copy reads                                        120,053
clearing passes                                   6 (1,815 cycles with both
                                                  banks enabled)
list writes in a seed-read cycle                  131
list writes as a lane takes its entry             57
history slot 0 writes                             124,526
history slot 1 to 5 reads                         about 74,000 each
held-data cycles, bank A, bank B, history         860,596, 860,455, 497,354
``scan_en`` opening a gate while idle             14,813
mid-run resets                                    6
================================================= ===========================

The macros are clocked in 13.94% (bank A), 13.95% (bank B) and 50.26%
(history) of the cycles. ``make -f tests/memory_gate/memory_gate.mk
lockstep-fault`` applies ``tests/faults/memory_gate_late_enable.patch``,
which opens the bank gates one cycle late, to a scratch copy and requires
the test to fail with output mismatches. It fails with 937,608 output
mismatches and 6,634 gate errors. A gate on ``held_word`` was also tried and
failed the test with 18,576 mismatches: in the RTL, which has no scan
chains, ``scan_en`` high makes it load in cycles in which release 1.0's
enable register holds. The gate was dropped, and the test was kept strict.

``make clock-latency`` reports the clock arrival at the registers and at the
macros' clock pins, and the slack of the new gates' enable paths, in one
session for each corner on the extracted parasitics, with the late derate.
Arrivals are in ps, registers as median (range).

=============== ========================= ========================= =========================
corner          registers                 macros: history, bank A,  gates' clock pins
                                          bank B
=============== ========================= ========================= =========================
SS, release 1.0 230.4 (224.8 to 243.1)    246.9, 228.7, 244.7
SS, release 1.3 236.3 (229.6 to 254.7)    233.6, 240.9, 236.0       158.2, 163.2, 157.6
FF, release 1.0 132.4 (126.9 to 138.7)    141.9, 130.5, 138.4
FF, release 1.3 135.9 (127.0 to 143.8)    131.3, 136.6, 130.9       92.3, 96.1, 90.5
=============== ========================= ========================= =========================

The enable paths have a setup slack at SS of 552.4 ps (history), 163.1 ps
(bank A), 259.5 ps (bank B) and 77.5 ps (command gate, whose enable is the
pin ``bc_cmd_valid`` under the 65% port budget), and a hold slack at FF of
123.8, 185.2, 182.2 and 71.1 ps.

The four-state reset simulation runs the copy's RTL and the final netlist of
``esu_beam2`` (``make LEVEL=esu_beam2 reset-sim``), and the final netlist of
``esu3`` around that of ``esu_beam2`` in release 1.2's three orders: both
resets together, the scenario reset 12 cycles after the core's, and the core
reset 8 cycles after the scenario's (``make LEVEL=esu3 reset-sim-netlist``).
All pass. The gated clocks are unknown for the first four cycles and known
from edge 5 (:doc:`design_review`, Q10).

The scan flush passes on every chain with release 1.0's lengths: 2 x 2,004
flops in ``esu_beam2``, and 12,024, 11,877, 11,729 and 996 flops in ``esu3``.

``make power-groups`` (``scripts/power_groups.py``) splits the power reports
of two sign-off runs into groups of instances (each macro, clock tree, clock
gates, registers, repair buffers, port buffers and logic by unit) and
compares them, ``esu_beam2`` against ``esu_beam`` and ``esu3`` against
``esu_eco2``. It takes each macro's clock pin power out of its internal
power and estimates the share charged in cycles without ``ce_in`` from the
switching activity. It fails unless the report's instances match the
netlist's and the groups add up, within 0.01 mW, to the report's internal,
switching, leakage and total power. ``make power-groups-fault`` writes four
broken copies of a report (a truncated row, an unmatched instance, a dropped
row and a row scaled tenfold), and each must fail.

Release 1.4
~~~~~~~~~~~

Release 1.4 runs the same runs from the copy with the four patches
(``build/eco4/src``, made by ``make eco4-source``) on the partition
``esu_beam3``. All twelve bench runs pass on its RTL (sign-off's ``lock``,
``design`` and ``bench`` checks, 38 s). Two sweeps of the link's reset
behaviour and four new kinds of four-state reset order are added.

Link sweeps
^^^^^^^^^^^

``tb/link_sweep/link_sweep_tb.sv`` holds the top of a patched copy and
drives only the link. The partition is replaced by a stub of the same name
and ports (``tb/link_sweep/partition_stub.sv``, named ``esu_beam2`` or
``esu_beam3`` from the copy's macro list), whose outputs are 0. The sweeps
use the link, the handshake and the executor's own registers, none of which
reads a partition, and the stub makes a sweep of about 1,000,000 core cycles
take seconds. List writes, commits, ``BUSY`` and the partitions' reset are
therefore not part of the sweeps.

The bench's host sends the packets of :doc:`interface`. It keeps each
offered word until it is taken, holds ``scen_tx_ready`` high except while its
own reset pin is low, abandons the packet it is sending at its own reset and
does not see ``core_rst_n``. Every request carries a number of its own in the
tag and beam fields (the beam field is reserved in register accesses and
echoed). The requests are:

================================= =====================================================
request                           used to see
================================= =====================================================
CONFIG_WRITE of ``SCRATCH`` or    execution, by a later read; each run writes values of
``BEAM_BIN`` 0 to 7               its own
CONFIG_READ, STATUS_READ of       the register model, and execution by the response
``ERROR_COUNT``
a one-word packet with the        execution exactly once: it is answered with error 1
unknown opcode 0x0E               and counted in ``ERROR_COUNT``
================================= =====================================================

A request is taken when its last word is taken. It is then put in one of
three classes, by the core resets that the bench applies:

========= ==================================================== ================================
class     taken                                                required
========= ==================================================== ================================
must      at any other time                                    executed once, answered once and
                                                               in order
may       before a ``core_rst_n`` fall and not answered by     at most one response, no later
          then, or in a ``scen_clk`` cycle that starts at      than one ``scen_clk`` cycle after
          most N = 14.1 ns after the fall                      N
cut       header taken before the ports closed after a fall,   no response
          the rest after they opened again
========= ==================================================== ================================

Requests taken while the ports are open on a ``c_req`` low of at most four
cycles are must requests, although they fall within N. At its own scenario
reset the host forgets every outstanding request, so that a response to one
of them fails the run. A register model is updated when a must request is
taken, and a core reset clears it.

Each response must answer the oldest outstanding request that may still be
answered. A must request passed over is a lost command. A response that
answers none, a response to a cut packet, a response after its deadline, an
unknown word and a read value that differs from the model each fail the run.
An abort word (error code 4 with ``scen_tx_last``) may end a read's response
when a core reset fell after its header.

F2 sweep
''''''''

Each of the 1,200 runs applies a scenario reset at its minimum length from a
``scen_clk`` falling edge and queues twelve commands: six CONFIG_WRITEs to
six of the nine registers (18 words in all with the unknown-opcode packets
between them). When ``scen_rx_ready`` rises, a second scenario reset falls
asynchronously at 0.001 + 40 k / 1,200 ns after that ``scen_clk`` edge
(k = 0 to 1,199, 0.001 to 39.968 ns in steps of 33.3 ps) and is held through
three rising edges. The clocks run freely, so the ``core_clk`` phase at the
reset differs from run to run. The host stops sending at the fall. After the
release it reads ``ERROR_COUNT`` and all nine registers, and the run ends once
every answer has arrived and 80 further ``scen_clk`` cycles have passed. An
``ERROR_COUNT`` below the model's counts lost packets, one above it packets
executed twice, and a register that differs counts one lost write.

F4 sweep
''''''''

The first core reset of each run falls at a ``core_clk`` falling edge whose
``scen_clk`` phase (time since the last rising edge) lies within 0.1 ns of
one of six phases, 0 to 2.667 ns in steps of 0.533 ns. For each phase, one
run with a single core reset measures the cycle in which the core side
drops ``c_req`` after the release and the cycle in which the link opens. In
47 further runs a second core reset falls so that it acts from 23 cycles
before to 23 cycles after the drop; acting k cycles after it leaves ``c_req``
low for k cycles. Both resets last 4 cycles, from a falling edge. The host
offers 48 requests (CONFIG_READ of ``SCRATCH``, an unknown-opcode packet and
a CONFIG_WRITE of ``SCRATCH``, in turn), with at most three must requests
outstanding, so that the command FIFO never fills and a low
``scen_rx_ready`` means closed ports.

Two checks come in addition to the response checks:

* After a ``c_req`` low of at most four ``core_clk`` cycles, ``scen_rx_ready``
  must stay low until ``c_req`` is next low for longer.
* After a ``core_rst_n`` fall, ``scen_rx_ready`` must be low in every
  ``scen_clk`` cycle that starts more than N = 14.1 ns after the fall, until
  the core side has opened again.

``c_req`` and the core side's open state are read inside the top
(``u_link_core_control.core_request`` and ``respond_enable``; the macros
``LINK_SWEEP_CORE_REQUEST`` and ``LINK_SWEEP_CORE_OPEN`` name others), as no
port shows them. Everything else is seen at the ports.

Runs and results
''''''''''''''''

``make -f tests/link_sweep/link_sweep.mk link-sweeps`` runs four targets with
``tools/link_sweep_sim.sh``. The copies come from ``make eco3-source`` and
``make eco4-source``, which the file does not run. A release 1.3 target passes
only if the sweep fails and reports at least one lost command.

================== ============== =========================================================
target             copy           result
================== ============== =========================================================
``f2-sweep``       release 1.4    pass: 3,334 commands taken before the second reset, none
                                  lost
``f4-sweep``       release 1.4    pass: 24 ``c_req`` lows of one to four cycles, none
                                  opened the ports; a port open at a fall was last high
                                  in a cycle 9.064 ns after it
``f2-sweep-1.3``   release 1.3    fails as required: 2,015 of 4,224 commands lost in 672
                                  of 1,200 runs
``f4-sweep-1.3``   release 1.3    fails as required: 15 commands lost in 15 of 282 runs,
                                  18 openings on a short ``c_req`` low
================== ============== =========================================================

On release 1.3 the F2 sweep loses commands when the second reset falls 6.401
to 28.768 ns after ``scen_rx_ready`` rises, that is while the core side waits
its 32 cycles. Earlier resets find no complete command, and later ones find
the core side open. A run loses every command taken in it:

================= ===== ===== ===== ===== =====
commands lost     1     2     3     4     5
runs              96    193   95    192   96
================= ===== ===== ===== ===== =====

The design review counted 241 of 1,200 runs with up to seven commands. Its
stimulus is not in the project, so the counts are not comparable.

On release 1.3 the F4 sweep loses one command in each run in which the
ports open for one ``scen_clk`` cycle on a ``c_req`` low of one to four
cycles (2, 3, 5 and 5 runs for lows of 1, 2, 3 and 4 cycles) and the host's
next packet has a single word. Release 1.3 also opens the scenario side about
32 cycles before the core side after every core reset, so its ready check
fails in every run (3,399 cycles). The review counted 16 of 282 runs.

Each sweep takes 3 to 5 s. The four targets take 15 s together with four
threads.

Four-state reset orders
^^^^^^^^^^^^^^^^^^^^^^^

The copy's ``tb/reset/esu_reset_tb.sv`` takes one plusarg for each order.
Each pin falls and rises at a falling edge of its own clock and lasts its
minimum length (4 ``core_clk``, 3 ``scen_clk`` cycles) unless the order holds
it longer. Without a plusarg both pins are unknown for three cycles and fall
together. The run continues for 1,200 core cycles after the later release. It
fails unless both resets were applied, ``scen_rx_ready`` rose after both
releases, and ``beam_out``, ``scen_rx_ready``, ``scen_tx_valid`` and
``scen_tx_last`` were known in every cycle from that rise. The check starts
at the rise and not at each domain's release, because in the orders with a
pin held high the scenario side sees an unknown ``c_req`` until the core
reset has acted (on release 1.4's synthesized netlist for 32 and 344
``scen_clk`` cycles with ``core_fall_after=100`` and ``=1000``).

============================ ==========================================================
plusarg                      order
============================ ==========================================================
(none), ``together``         both pins fall together after three unknown cycles
``core_reset_delay=N``       as together, the core pin falling N core cycles later
``scen_reset_delay=N``       as together, the scenario pin falling N core cycles later
``core_release_after=N``     both pins low from power-up, the core pin released N
                             ``core_clk`` cycles after the scenario pin
``scen_release_after=N``     both pins low from power-up, the scenario pin released N
                             ``scen_clk`` cycles after the core pin
``core_fall_after=N``        scenario pin low from power-up, core pin high until it
                             falls N core cycles later, clocks running
``scen_fall_after=N``        core pin low from power-up, scenario pin high until it
                             falls N core cycles later
============================ ==========================================================

The orders run for release 1.4 are ``together core_release_after=0
core_release_after=1000 scen_release_after=0 scen_release_after=1000
core_fall_after=10 core_fall_after=100 core_fall_after=1000
scen_fall_after=68 scen_reset_delay=12 core_reset_delay=8``.

============================ ============ ============ ============ ============
order                        1.3 RTL      1.3 netlist  1.4 RTL      1.4 netlist
============================ ============ ============ ============ ============
together                     pass         pass         pass         pass
``core_release_after=0``     pass         pass         pass         pass
``core_release_after=1000``  pass         pass         pass         pass
``scen_release_after=0``     pass         pass         pass         pass
``scen_release_after=1000``  pass         pass         pass         pass
``core_fall_after=10``       pass         fail         pass         pass
``core_fall_after=100``      pass         fail         pass         pass
``core_fall_after=1000``     pass         fail         pass         pass
``scen_fall_after=68``       pass         fail         pass         pass
``scen_reset_delay=12``      pass         pass         pass         pass
``core_reset_delay=8``       pass         pass         pass         pass
``scen_fall_after=70``       fail         fail         pass         pass
============================ ============ ============ ============ ============

Release 1.3's netlists are the final netlists of ``esu3`` and ``esu_beam2``.
Release 1.4's column was first run on a synthesized top without scan chains
around the final netlist of ``esu_beam3``. ``make LEVEL=esu4
reset-sim-netlist``, part of ``make signoff``, runs the eleven required
orders on the final netlists of ``esu4`` and ``esu_beam3``, and all pass
(``runs/release-1.4-respin.rst``); ``scen_fall_after=70`` is not in that set. On release 1.3's netlist
``scen_rx_ready``, ``scen_tx_valid`` and ``scen_tx_last`` stay unknown in the
failing orders, and the run ends with::

   RESET FAIL: scen_rx_ready never rose, so the link handshake did not complete

Release 1.3's RTL passes these orders, because its conditions resolve an
unknown ``c_req`` to one branch. ``scen_fall_after=70`` lies outside F1's
limit and is not required. Release 1.3's RTL fails it in the same way.

The eleven required orders take 43 s on release 1.3's final netlists and
18 s on release 1.4's synthesized netlist with four threads, 2 to 10 s each.

Handshake proof of release 1.4
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make -f tests/formal/formal.mk prove-handshake-1.4`` proves the reset
rules of release 1.4 (:doc:`specification`, reset rules of release 1.4) on
the copy with the four patches (``build/eco4/src``), re-proves release 1.2's
rule and bound on it, and runs the design review's cases on release 1.3's
copy (``build/eco3/src``), where they must fail. It is part of
``make signoff`` and uses two threads, F2's proof on one and the other runs
in a row on the other. ``make -f tests/formal/formal.mk
prove-handshake`` keeps release 1.2's runs on releases 1.1 and 1.2, which
still pass with the extended harness.

The harness is release 1.2's (``tests/formal/handshake/handshake_formal.sv``)
with later resets, the new crossing and a monitor for each rule. A reset pin that is high may fall again at any step once
the link is up, and it rises again after its minimum number of its own clock
edges with the pin low (four of ``core_clk``, three of ``scen_clk``). The link
is up once both pins are high, the handshake is done, the core side is open
(``respond_enable`` with the core's synchronized reset high) and the scenario
port is open. Before that each pin rises once, as in release 1.2's proof. The
controllers' new port ``core_open`` is connected where the RTL has it. The
rule tasks run at the specified clocks only, where ``core_clk`` toggles on
every step once started and ``scen_clk`` every two or three steps.

The receiver is a free writer. It writes one word in a ``scen_clk`` cycle in
which ``port_open`` is high and the FIFO holds fewer than eight words. One
word stands for one complete command, because the receiver writes one entry
per packet, on the edge after the packet's last word, and only in a cycle with
``port_open`` high (an accepted word needs ``scen_rx_ready``, which follows
``port_open_next`` a cycle later, and ``write_pending`` is not set on a
closing edge). The harness writer may also write on the edge where the
scenario reset acts, as the receiver of release 1.4 does for a packet
completed on the edge before. The executor takes and responds freely within
``take_enable`` and ``respond_enable``, as ``command_executor.sv`` does.

Rules
'''''

===== ================ ============================================================
rule  assertion        claim, once the link is up
===== ================ ============================================================
F2    ``f2_kept``      on every ``scen_clk`` edge on which the scenario side
                       clears its pointers, while no core reset has acted since
                       the core side last cleared its pointers, the command FIFO
                       holds no unread word. A word written on the clearing edge
                       counts as lost.
F3    ``f3_take``,     in every cycle in which the core's synchronized reset is
      ``f3_respond``   low, and from then until the core side is open with its
                       reset high, no word is read from the command FIFO and none
                       is written into the response FIFO
F4    ``f4_short_low`` when ``port_open`` rises, the latest low run of ``c_req``
                       (still going or ended) has lasted at least five
                       ``core_clk`` cycles
F4    ``f4_closed``    after each ``core_rst_n`` fall, ``port_open`` is low in every
                       ``scen_clk`` cycle that starts 25 or more steps after the
                       latest fall, until ``core_open`` is high again after that
                       fall's reset has acted
===== ================ ============================================================

``port_open`` stands for ``scen_rx_ready``, which is ``ready && rst_n`` with
``ready`` registered from ``port_open_next`` like ``port_open`` itself, so it
is never high when ``port_open`` is low.

The window of F4 in steps
'''''''''''''''''''''''''

The specification's limit is N = 14.1 ns after the fall. A step is half a
``core_clk`` period (0.556 ns), so N is 25.4 steps. A real ``scen_clk`` edge
lies on the step grid within one step, so every cycle that starts more than
N after the fall starts 25 or more steps after it in the harness, and the
assertion checks all of those (``--close-steps 24``). For another N the
value is N / 0.556 ns rounded down, less one.

In the harness the core reset acts on the third ``core_clk`` edge after the
fall, at most 6 steps later, where ``core_open`` falls and ``c_req`` rises.
The first stage of ``u_core_open_sync`` takes the new value on the next
``scen_clk`` edge, or on the one after if the value changed in the step of
that edge and the stage resolves to the old value, so at most 7 steps later. The
second stage follows one ``scen_clk`` period (at most 6 steps) later, and from
its edge ``port_open_next`` is low, so the last cycle with ``port_open`` high
starts at most 6 + 7 + 6 = 19 steps after the fall. The proof confirms this
figure: with ``--close-steps 18`` (cycles from 19 steps on) it fails with a
cycle that starts 19 steps after the fall. The harness samples the reset pin
without a late first stage, which the specification's N counts as one more
``core_clk`` cycle (2 steps), so the harness's latency with it is 21 steps,
within the 24 checked.

A port that opens inside N of the latest fall is allowed. The proof found
one such case in release 1.4's RTL, which the design review lists. After a
core reset the handshake reaches WAIT_RELEASE, and the scenario side waits
released, with its port closed, for ``core_open``. The core pin falls again
two ``core_clk`` edges before the 16-cycle count ends. On the next edge the
core side enters OPEN and raises ``core_open``, and on the edge after that its
reset acts, so ``core_open`` is high for one cycle. The scenario side samples
it and opens its port for one ``scen_clk`` cycle 13 steps (about 7 ns) after
the fall, with ``c_req`` already high again. A command taken in that cycle is
discarded by the handshake that follows.

F2's proof
''''''''''

The handshake clears both pointers of the command FIFO, the core side's read
pointer when it leaves WAIT_ACKNOWLEDGE and the scenario side's write pointer
for as long as its acknowledge lasts. F2 is checked against the FIFO's own
pointers. The proof script connects ``u_command_fifo.write_binary`` and
``u_command_fifo.read_binary`` to the harness after flattening, and
``unread`` is the write pointer less the read pointer. A scenario-side clear
leaves the read pointer as it is until the core side clears too, so from that
edge the read pointer is counted from its value on the clearing edge
(``read_start``, zero again at the core side's clear). ``f2_kept`` requires
``unread`` to be zero on every ``scen_clk`` edge on which the scenario side
clears its pointers, once the link is up and while no core reset has acted
since the core side's last clear. A word written on the clearing edge counts
as lost, and a word read on the same step counts as read.

This is the rule's claim at every clear that the rule covers. A word that the
scenario side accepts after the last completed handshake stays between the
two pointers until the core side reads it or a scenario-side clear discards
it, so a clear under F2's condition that discards it finds ``unread`` above
zero. Apart from ``read_start``, which is taken from the read pointer itself,
the monitor keeps no state, so it does not depend on the values that the FIFO
and the controllers power up with.

An earlier monitor counted the words written less those taken since the core
side's clear. It needed a lemma that the count equals the pointers' difference
before the link is up, and PDR gave no answer on that lemma in runs of up to 1200 s. The
count also includes a word that a scenario-side clear has already discarded
before the link is up, which no clear in F2's scope has discarded (see below).


PDR gives no answer on ``f2_kept`` alone, so the proof is split into lemmas.
Each is an assertion in the harness, proved by a task of its own
(``f2-open`` to ``f2-drained``) that assumes only the lemmas above it in the
table. The task ``f2`` then proves ``f2_kept`` with all of them assumed. A
lemma that holds on every run of the harness removes no run when it is
assumed, so the chain proves F2 in the unchanged harness. Gray is checked from
power-up, the others under the same condition as ``f2_kept``. The lemmas also
read the core side's state and the FIFO's Gray pointers, connected in the same
way.

========= ===================================================================
lemma     claim
========= ===================================================================
open      a word is written into the command FIFO only once the core side
          has been in OPEN since its clear, and never on the clearing edge
closed    no word is written once the core side has left OPEN after opening
gray      each Gray pointer of the command FIFO matches its binary pointer
          once its side has cleared it, and the link is up only after a
          completed handshake
zero      from the core side's clear until it opens, both pointers and
          ``read_start`` are zero
quiet     in OPEN and DRAIN ``c_req`` is low, the scenario side keeps its
          pointers and ``read_start`` is zero
synced    in DRAIN after opening, the core side's synchronized write pointer
          equals the write pointer
drained   a drain that ends (DRAIN, FIFO empty, executor idle) leaves
          ``unread`` at zero
========= ===================================================================

With these lemmas a scenario-side clear under F2's condition comes either
before the core side has opened, when the FIFO is empty and no word has been
written, or after the drain that the scenario reset starts. That drain ends
only with every word read, and no word is written after it.


F2 leaves out:


* Words discarded before the link is first up. A scenario-side clear before
  the link is up is outside F2, and a word that it discards is not missing at
  any later clear in F2's scope. The proof of the earlier monitor found such
  a case at power-up. ``scen_clk`` starts after the core side's 74-cycle wait,
  the core side clears on an acknowledge that the scenario side powered up
  with, the scenario side writes a word from its power-up state, and its reset
  synchronizer, also powered up unknown, releases the reset for one cycle after
  the reset has acted, in which cycle the scenario side clears its pointers.
  No other rule checks these words.
* Counts of 16 or more. ``unread`` has the pointers' four bits. The writer
  stops at eight words, so a larger count cannot arise, but the proof does not
  check this separately.
* The limits of the other rules: free packets, one rise of each pin before the
  link is up, ``scen_clk`` periods of two to three ``core_clk`` periods, and
  no late first stage in the reset synchronizers.

Cases of the design review on release 1.3
'''''''''''''''''''''''''''''''''''''''''

The cases run a bounded model check from power-up with both clocks running
from the start (``scen_clk`` three ``core_clk`` periods), both resets falling
together and rising at their minimum lengths, no synchronizer bit resolving
late, and traffic as the harness allows. Once the link is up one or two pins
fall again as the case says. On release 1.3's RTL each must fail, and these
failures are also the check that the rules' assertions can fail and that the
harness reaches the states in which they are checked.

======== ======== ======== ==================================================
case     depth    fails at what the counterexample shows
======== ======== ======== ==================================================
case-f2  420      step 374 The link is up and a core reset runs a new
                           handshake. The core side clears and drops ``c_req``
                           and the scenario side opens and takes a word while
                           the core side waits its 32 cycles. The scenario pin
                           falls, its reset raises ``s_req``, the core side
                           requests again after 32 cycles without opening, and
                           the scenario side clears its write pointer with the
                           word unread.
case-f3  260      step 174 The link is open with a word in the command FIFO
                           when the core pin falls. On the edge where the
                           synchronized reset is low the core side is still in
                           OPEN, ``take_enable`` is high and the executor takes
                           the word.
case-f4  340      step 267 After a first core reset, the second handshake
                           reaches DROP_REQUEST. The core pin falls while
                           ``c_req`` is still high, ``c_req`` drops and the reset
                           acts one cycle later, so ``c_req`` is low for two
                           cycles. The scenario side sees the low, releases and
                           opens its port.
======== ======== ======== ==================================================

Runs
''''

The target runs each task in a folder of its own under
``build/formal/handshake``, with a time limit of 900 s a task
(``HANDSHAKE_SECONDS``). A run passes only with the expected answer: a proof
for ``--expect pass`` (for a bounded check, no failure within its depth) and
a counterexample with its trace for ``--expect fail``. An error, a time-out or
an undecided engine fails the target.

================ ===== =============== ======== ====== ===================================
task             RTL   engine          expected time   result
================ ===== =============== ======== ====== ===================================
case-f2          1.3   BMC, 420 steps  fail     85 s   ``f2_kept`` fails at step 374
case-f3          1.3   BMC, 260 steps  fail     8 s    ``f3_take`` fails at step 174
case-f4          1.3   BMC, 340 steps  fail     15 s   ``f4_short_low`` fails at step 267
safety           1.4   PDR             pass     96 s   proved
f3               1.4   PDR             pass     1 s    proved
f4               1.4   PDR             pass     31 s   proved
f4, 18 steps     1.4   PDR             fail     91 s   ``f4_closed`` fails at step 249, a
                                                       cycle 19 steps after the fall
rise             1.4   PDR             pass     11 s   proved
bound 128        1.4   BMC, 262 steps  pass     255 s  no failure
bound 112        1.4   BMC, 230 steps  fail     18 s   ``opens`` fails at step 225
f2-open to       1.4   PDR             pass     199 s  proved, 108 s the longest
f2-drained
f2               1.4   PDR             pass     20 s   proved, all lemmas assumed
================ ===== =============== ======== ====== ===================================

The times were taken in one run of both parts on two threads, with other
heavy jobs on the machine. The whole run took 10.3 minutes, F2's part 3.8
minutes of it. The longest task takes less than a third of the 900 s limit
(``HANDSHAKE_SECONDS``).

What the proof leaves out
'''''''''''''''''''''''''

* Packets. The receiver's parser, the transmitter and the executor's own
  state are free within their enables. A packet whose last word is taken on
  the edge where a core-side close begins is dropped by the receiver without
  being written. The proof does not see it, and a core reset discards it in
  any case.
* Resets during the power-up handshake. A pin falls again only once the link
  is up, as release 1.2's proof keeps each pin to one rise.
* Other clock ratios. The rule tasks run with ``scen_clk`` periods of two to
  three ``core_clk`` periods.
* The late first stage of the reset synchronizers, which the harness does not
  model (the margin of F4 covers it), and the path delays of the crossings.
  The harness checks the N of 14.1 ns that the specification gives for ideal
  wires. N = 16.3 ns with the path delays is left to the layout's timing.

Not checked
^^^^^^^^^^^

* The sweeps run on the RTL alone, with the stub partition. The F4 checks
  read two signals inside the top, which a netlist need not keep.
* Neither sweep applies both resets together or a scenario reset with a core
  reset (run ``reset_both``), and the host never holds ``scen_tx_ready`` low
  outside its reset, so the abort word is only allowed, not required.
* A write executed twice in a row writes the same value and is not seen.
  Double execution is seen for unknown-opcode packets and reads.
* Only the specified clock periods are simulated, and the synchronizers
  never resolve late. The handshake proof covers both.
* The four-state runs no longer check outputs between a domain's release and
  the link's opening, which release 1.2's runs did.

Release 1.5
-----------

The 1.0 GHz grade (``esu_beam_1g``, ``esu_1g``) runs release 1.4's checks on
its copy (``build/eco5/src``), whose benches take the core period from
``+period_ns``. Sign-off runs every bench test of the locked testbench at
``+period_ns=1.0`` on the RTL and both netlists, and its rate figure is
1,000 MS/s. The RTL-to-RTL proof cannot give the checker an RTL as the
candidate, so both RTLs are proved against one netlist of the grade's RTL,
the top's partitions black boxes. Each check below fails on its fault
target.

=================================== ==================================================================
target                              result
=================================== ==================================================================
``grade.mk equivalence-1g``         the grade's RTL equals release 1.4's at both levels; a copy with
                                    one constant changed at each level fails (``equivalence-1g-fault``)
``grade.mk reset-sim-1g``           the eleven four-state orders and the partition pass at 1.0 and
                                    3.2 ns; both clears of ``scen_tx_last`` removed fail
``grade.mk reset-sim-netlist-1g``   the final netlists pass in the eleven orders
``link_sweep.mk f2-sweep-1g``       3,264 commands taken before a scenario reset, none lost
``link_sweep.mk f4-sweep-1g``       24 short ``c_req`` lows, none opens the ports; ``scen_rx_ready``
                                    last high 8.8 ns after a fall, against N = 13.6 ns; fails with an
                                    8.0 ns window (``f4-sweep-1g-fault``)
``memory_gate.mk``                  ``esu_beam_1g`` in lockstep with release 1.0's partition, no
``lockstep-esu_beam_1g``            mismatch in 999,999 cycles
``formal.mk prove-handshake-1.5``   the rules and the bound at three or four ``core_clk`` periods per
                                    ``scen_clk`` period, below
``make LEVEL=esu_1g flat-timing``   setup +15.8 ps at SS, hold +8.3 ps at FF, both modes
``scan-flush``, ``check-floorplan`` both levels: chains flush, floorplan and spare rules pass, the
``spare-fault``                     three spare faults fail
``partition-abstract``,             both abstracts equal release 1.0's but for headers and the
``eco-abstract``                    partition's cell name
``clock-latency``,                  the partition's insertion delay; power by group against release
``power-groups``                    1.4 at both levels
=================================== ==================================================================

``make -f tests/formal/formal.mk prove-handshake-1.5`` runs the same tasks on
the 1.0 GHz grade's copy (``build/eco5/src``) with ``--clocks grade``, at which
``scen_clk`` toggles every three or four steps. Safety, F2 with its seven
lemmas, F3, F4 with ``--close-steps 26`` (N = 13.6 ns, 27.2 steps of 0.5 ns)
and rise are proved. The bound is proved at 125 edges, the model's worst case,
and fails at 124. F4 fails with ``--close-steps 22`` on a cycle 23 steps after
the fall, the harness's latency at these clocks, and release 1.3's cases fail
at steps 403, 184 and 284 with ``core_clk`` four times as fast. PDR runs
without its anytime schedule, under which f4 once had no answer in 900 s. The
target took 5.6 minutes on four threads, most of it in the bound (334 s).

The target's task ``handshake-1.5-free`` proves safety on the grade's copy
with free clocks that toggle at least once every four steps (``--clocks
free4``), so that either clock may run up to four times as fast as the other
and drift freely within that; it covers the ratio of 3.2, which the
three-step model of earlier releases does not. Release 1.1's RTL must fail
it, and fails at step 20 as in the three-step model. The proof took 90 to
100 s alone. The task was added after the release run of ``b7f3017``
(``runs/release-1.5.rst``) and passed in that of ``1db640c`` in 74 s
(``runs/release-1.6.rst``).

Release 1.6
-----------

Release 1.6's copies (``build/eco6/src`` at 1.111 ns, ``build/eco7/src`` at
1.0 ns) carry the loss-of-lock patches, and the patched model writes their
cases again; the locked testbench is unchanged. Sign-off runs its twelve
runs on both copies' RTL and on both ECO levels' synthesized and final
netlists. The new tests of ``tests/lock_lost/`` each expect ``LOCK_LOST``
set in at least one read, so each fails on release 1.5's RTL and on
release 1.4's and 1.5's final netlists. The targets are those of
``tests/lock_lost/lock_lost.mk``.

========================================= ============================================================
target                                    result
========================================= ============================================================
``lock-lost-1.4``, ``lock-lost-1g``       seven tests pass on each copy at its grade's clock
``lock-lost-fail-1.5``                    each test fails on release 1.5's RTL, on bit 4 of a
                                          ``TRACKER`` read; the directed bench also in a run with E = D
``lock-lost-netlist-1.4``, ``-1g``        the seven tests pass on the final netlists of
                                          ``esu4_metal`` and ``esu_1g_metal``
``lock-lost-netlist-fail-1.4``,           each test fails on release 1.4's and 1.5's final netlists
``-fail-1.5``
========================================= ============================================================

The directed bench ``coincide`` reaches a loss and a clear in one cycle
(E = D) in one or two of about fourteen runs at each clock and fails when
none does. The model's cases cannot time a clear to the cycle, so the
back-to-back read of ``lock_lost_back_to_back`` rests on the model's
schedule of the executor, and no test sweeps a core reset across the exact
cycle in which ``LOCKED`` falls.

Mutants
-------

The sign-off's mutant check runs the bench against single-bit faults drawn
from the RTL. A surviving mutant is answered by a bench case that catches it
or, where no input in the specified ranges can show it, by an equivalence
proof of the mutated partition against the original at every output. The
proofs are in ``tests/formal`` and run with
``make -f tests/formal/formal.mk prove-survivors``, which fails on any proof
that is not decided and also requires a control mutant to come out not
equivalent. ``prove-survivors-1.4`` runs the same proofs on release 1.4's
partition RTL (``esu_beam3``), whose mutants check leaves the same
survivors; each proof has passed there, but the whole target has not passed
in one run (``beam-97`` stays undecided with other proofs beside it). ``runs/README.rst`` lists the survivors of the last run with
their answers.
