Release 1.2: functional ECO of the link handshake
=================================================

Release 1.2 changes the link handshake's power-up behaviour (design review
I6) as a functional ECO on release 1.1's routed top. The start is release
1.1's routed database before fill, ``build/esu_eco/5_3_eco``. The partition is
not touched. The runs below were made in the working build, 8 threads, on
sources whose design and flow files equal those of the release commit
``71cb944``; the release run rebuilt the same layout byte for byte.

The fault
---------

The proof's case task on release 1.1's RTL (``make -f tests/formal/formal.mk
prove-handshake``) gives the failing case of the review as a trace. The
scenario side powers up in its acknowledge with the write pointer at 3; both
resets fall together and rise at their minimum lengths. Excerpt, one line
per rising ``core_clk`` edge where a column changed (core state 0
WAIT_ACKNOWLEDGE, 1 DROP_REQUEST, 2 WAIT_RELEASE, 4 DRAIN)::

   time core_rst_n scen_rst_n core_sync scen_sync state count c_req s_req s_ack take W R
   105      1          0          0         0       0     0     1     0     1     0   3 15
   125      1          0          1         0       0     0     1     0     1     0   3 15
   145      1          0          1         0       1     0     1     0     1     0   3  0
   165      1          1          1         0       2     0     0     1     0     0   3  0
   ...
   805      1          1          1         1       2    31     0     1     0     0   3  0
   825      1          1          1         1       4     0     0     1     0     1   3  0

The core side leaves reset at 125, takes the stale acknowledge, clears its
read pointer (145) and drops ``c_req``; the scenario reset has meanwhile
raised ``s_req`` and dropped ``s_ack``. After 32 cycles of that, the core
side drains with three unknown words in the FIFO (``take_enable`` at 825)::

   handshake case on build/eco/src/rtl: FAIL, failed handshake_formal.take_safe at step 82
   handshake safety on build/eco/src/rtl: FAIL, failed handshake_formal.respond_safe, take_safe at step 19

The safety proof's shortest counterexample on release 1.1 is the review's
other variant: the two synchronized bits change a cycle apart, and the core
side sees both low and opens.

The whole target (``prove-handshake``, 8.6 minutes, run after the release
commit) printed::

   handshake case on build/eco/src/rtl: FAIL, failed handshake_formal.take_safe at step 82
   handshake safety on build/eco/src/rtl: FAIL, failed handshake_formal.respond_safe, take_safe at step 19
   handshake case on build/eco2/src/rtl: PASS
   handshake safety on build/eco2/src/rtl: PASS
   handshake rise on build/eco2/src/rtl: PASS
   handshake bound on build/eco2/src/rtl: PASS
   handshake bound on build/eco2/src/rtl: FAIL, failed handshake_formal.opens at step 193

The last line is the bound check at 96 edges, which must fail: from a state
where the core side counts toward its restart, it opens 97 edges after the
later reset.

In gate simulation from random start states, the patched bench's power-up
cases fail on release 1.1's netlists (``doc/verification.rst``, release 1.2).
The four-state reset simulation of the top's netlist, with the patched
testbench, before and after:

=================================== ===================================== ==================
reset order (both at minimum)       release 1.1, RTL and final netlist    release 1.2
=================================== ===================================== ==================
falling together                    RTL passes, netlist: scenario outputs PASS, PASS
                                    unknown from 32 ns
scenario reset 12 cycles later      RTL: link never opens; netlist:       PASS, PASS
                                    scenario outputs unknown from 44.8 ns
core reset 8 cycles later           PASS, PASS                            PASS, PASS
=================================== ===================================== ==================

The cone
--------

The old netlist is release 1.1's routed netlist (``build/esu_eco/5_3_eco.v``)
with its 10 lockup latches bypassed and the partitions' scan inputs and the
scan outputs tied low (``scripts/eco_netlist.py``). Compared with release
1.1's synthesized netlist it gives no changed endpoint, so it has the same
logic under the database's gate names. Against the synthesis of the doubly
patched RTL::

   eco_cone: 27 endpoints changed: u_command_fifo.read_binary[0..3]/D, read_gray[0..3]/D,
     u_link_core_control.core_request/D, request_count[0..4]/D, state[0]/D, state[2]/D,
     u_link_scen_control.scen_acknowledge/D, state[0..1]/D,
     u_response_fifo.write_binary[0..3]/D, write_gray[0..3]/D
   eco_cone: 42 gates removed, 59 added
   eco_netlist: 59 new gates and their nets renamed to eco2_*

The FIFO pointers change because the core side's pointer clear now waits for
its 32 cycles. ``flow/eco_patch.tcl`` applied the cone::

   eco: 42 gates of the old cone and 0 unloaded buffers or gates removed, 59 gates added,
     27 register pins connected again, 159 nets to route, 42 nets deleted

The new gates were legalized with every other cell locked; the largest move
was 0.7 um. They lie in the west region between x = 2.2 and 29.6 um and
y = 156.6 and 248.7 um, beside the link controllers, 50 RVT and 9 LVT.

Two earlier drafts were not taken. The first gated the enables with the core
reset (the review's F3): that changes the function of every register that the
executor writes, and the cone grew to 765 gates out and 843 in. The second
kept a faster path for an acknowledge seen rising; its next-state logic
missed setup by 112 ps after repair. A third, for F4, opened the scenario
ports only while ``c_req`` stayed low, which changes ``port_open_next`` and
took the cone to 922 gates out and 891 in.

Repair
------

The release's ECO stage (``flow/eco.tcl``, margins 0 ps)::

   eco: figure                 before      after
   eco: setup slow           -493.518     63.450
   eco: hold slow              32.532     32.532
   eco: setup fast            230.640    230.613
   eco: hold fast              10.237     10.248
   eco: slew limit                 30          0

It added two buffers and resized or moved 9 new cells, and routed 27 nets
again.

========================== ================= ================== =================
figure                     release 1.1       ECO before repair  ECO (sign-off)
========================== ================= ================== =================
setup, SS, func            +81.3 ps          -493.5 ps (flow)   +77.9 ps
hold, worst corner         +9.4 ps           +10.2 ps (flow)    +9.4 ps
slew limit misses          0                 30                 0
flat setup / hold          +54.8 / +10.3 ps  n/a                +55.0 / +10.3 ps
cells (top, no fill)       26,673            26,690             26,692
========================== ================= ================== =================

Sign-off
--------

``signoff run signoff/esu_eco2.toml --record`` in the working build, and the
fault alone again after its build was mended (``--only faults``)::

   PASS  frozen       7 of 7 items passed, 70 s
   PASS  gatesim      24 of 24 items passed, 157 s
   PASS  rtl          7 of 7 items passed, 307 s
   PASS  lvs          7 of 7 items passed, 318 s
   PASS  drc          3 of 3 items passed, 902 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL esu_eco2 (not signed off): 31 passed; failed: faults; not applicable: antenna, record
   PASS  faults       1 of 1 items passed, 170 s

``equiv``, ``slack`` and every other check passed in the first run; its
fault failed because the copy that sign-off makes lacked the kit's large
files. With the kit copy made again in the fault's build, release 1.1's
handshake under release 1.2's bench is caught by gate simulation of the
synthesized netlist::

   eco2_release_1_1_link: caught by gatesim:synth/test=workload: fails from seed1: BENCH FAIL, after:
   ERROR: response word 1 mismatch: expected 00000000 last 1, got 00000006 last 1 (110.400 ns)

The bench's own run, from registers at 0, passes with the fault; only a
random start holds the power-up values that the fault needs.

``frozen`` compared the final layout with release 1.1's routed top:

=========== ========= ============================================================
item        result    meaning
=========== ========= ============================================================
ports       0 changes
pins        0 changes pin shapes
pin_order   0 changes edge and order of the pins
outline     0 changes die and core
clock_tree  0 changes cells, places and sinks of both trees
placement   0 changes no start cell moved or removed, but the 42 listed gates
listed      0 names   every name under ``except`` matched a removed gate
=========== ========= ============================================================

Its figures were cells added 61 (59 of the cone, 2 repair buffers), cells
removed 42, cells resized 0, cells moved 0 and nets rerouted 212, within the
ECO's goals (100, 60 and 500). ``levels`` took release 1.0's partition run.

Own checks on the ECO layout
----------------------------

======================================= ==================================================
check                                   result
======================================= ==================================================
Vt census, synthesized, placed, final   PASS, RVT 84.0% in the final layout, no SLVT
floorplan check, placed and routed      all passed, west region 27.0%
scan flush                              4 chains of 12,024, 11,877, 11,729 and 996, as in
                                        releases 1.0 and 1.1 (no register was added)
four-state reset simulation             PASS on the patched RTL of both levels, the
                                        partition's netlist and the top's final netlist
                                        around it, in the three orders above
flat timing, func and shift, SS and FF  setup +55.0 ps, hold +10.3 ps at worst
abstract against release 1.0's          equal but for the header lines
reset testbench's new checks            seen to fail: a scenario reset that never falls
                                        (``+scen_reset_delay=2000``: a reset was not
                                        applied), a negative delay, and release 1.1's RTL
                                        with the scenario reset 12 cycles later (the link
                                        never opens)
handshake proof                         PASS on release 1.2's RTL: safety, rise, bound
                                        at 128 edges and the case; bound at 96 fails as
                                        required; release 1.1's RTL fails safety and the
                                        case with the traces above (8.6 minutes)
======================================= ==================================================

Not checked, or failed
----------------------

A single PDR proof of the completion bound gave no answer in more than an
hour in several settings; the bound is proved in two parts instead
(``doc/verification.rst``). The four-state reset simulation keeps unknown
values when the core reset falls more than 9 cycles after the scenario's, since the scenario side then
reads a ``c_req`` that no reset has set; the proof covers those orders in two
states. The review's findings F2 to F4 are listed in
``doc/design_review.rst``.
