Release 1.1: functional ECO of the lock rule
============================================

Release 1.1 changes the lock detector of the chirp tracker (weakness W1 in
``doc/design_review.rst``) as a functional ECO on release 1.0's routed top.
The start is the routed database before fill, ``build/esu/5_3_eco``, which at
release 1.0's margins equals the detailed route. The partition is not
touched. The run below was made in the working build on the sources of
commit ``a526b76``, 8 threads.

The case
--------

Run ``chirps`` of the patched testbench gained lock windows: the first down
chirp with ``ALT`` set after a core reset alone and after both resets, and a
60 MHz step of the tone in mid-chirp. The testbench reads the tracker status
every 64 cycles in each window and compares each read with the model.

On release 1.0's rule (sign-off's fault run of ``esu_eco``, which puts the
old rule back into the patched copy) the run fails at the first read after
the window opens, since the loop stays ``LOCKED`` in TRACK::

   eco_release_1_0_rule: caught by bench:run/test=chirps: BENCH FAIL, after:
   ERROR: response word 153 mismatch: expected 0000000c last 1, got 0000000d last 1

On the ECO's RTL it passes::

   bench: lock window 0 from cycle 23535: LOCKED again after 292 samples
   bench: lock window 1 from cycle 31235: LOCKED again after 294 samples
   bench: lock window 2 from cycle 37231: LOCKED again after 260 samples
   FIGURE relock_samples 294
   BENCH PASS

In the model the loop returns to ACQUIRE 115, 121 and 132 samples into the
three windows and sets ``LOCKED`` 275, 274 and 245 samples in. Case
generation checks these against the specification's bound of 256 and 512.

The cone
--------

``scripts/eco_cone.py`` compared release 1.0's synthesized netlist with the
synthesis of the patched RTL. The two netlists share no gate or net names,
and even the unchanged logic was mapped a little differently, so gates are
matched by function. Both netlists were evaluated on 65,536 random patterns
at their registers, clock gates, macros and ports::

   eco_cone: 17 endpoints changed: u_tracker.u_loop_filter.bad_count[0..7]/D,
     good_count[0..6]/D, locked/D, track/D
   eco_cone: 37 gates removed, 43 added

``flow/eco_patch.tcl`` applied the cone to the routed database::

   eco: 37 gates of the old cone and 0 unloaded buffers or gates removed,
     43 gates added, 17 register pins connected again, 86 nets to route, 37 nets deleted

Every other cell was locked while the new gates were legalized, and the
largest displacement was 0.6 um. The new gates lie in the west region,
between x = 20.6 and 29.6 um and y = 111.8 and 157.7 um, beside the tracker.
Detailed routing of the touched nets ended with no violation after two
iterations.

Repair
------

The new cone's gates are the smallest sizes that synthesis picked on
estimated wires, and the first extraction missed setup on the bad count.
The release's ECO stage (``flow/eco.tcl``, margins 0 ps) repaired it::

   eco: figure                 before      after
   eco: setup slow           -129.514     77.605
   eco: hold slow              32.532     32.532
   eco: setup fast            230.916    230.916
   eco: hold fast              10.260     10.260
   eco: slew limit                 15          0

It added two buffers and turned one gate of release 1.0 (``_24053_``,
AOI21xp33) from RVT to LVT in place, and routed 10 nets again. The stage
judges setup at SS and FF in func mode, and hold at both corners with
``scan_en`` free, so that the shift paths count. Shift mode's setup, at
10 ns, is left with more than 3.6 ns in flat timing, and sign-off times both
modes at both corners. Fill, the
final database, GDS, views and hand-off copies then followed as at the top.

========================== ================= ================== =================
figure                     release 1.0       ECO before repair  ECO (sign-off)
========================== ================= ================== =================
setup, SS, func            +79.7 ps (flow)   -129.5 ps (flow)   +81.3 ps
                           +80.9 ps (s.o.)
hold, worst corner         +9.4 ps           +10.3 ps (flow)    +9.4 ps
slew limit misses          0                 15                 0
flat setup / hold          +53.8 / +10.2 ps  n/a                +54.8 / +10.3 ps
cells (top, no fill)       26,665            26,671             26,673
========================== ================= ================== =================

Sign-off
--------

``signoff run signoff/esu_eco.toml --record`` in the working build::

   PASS  frozen       7 of 7 items passed, 80 s
   PASS  equiv        6 of 6 items passed, 140 s
   PASS  rtl          7 of 7 items passed, 316 s
   PASS  lvs          7 of 7 items passed, 373 s
   PASS  drc          3 of 3 items passed, 868 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       1 of 1 items passed, 29 s
   SIGNOFF PASS esu_eco: 32 passed; not applicable: antenna, record

``frozen`` compared the final layout with release 1.0's routed top:

=========== ========= ============================================================
item        result    meaning
=========== ========= ============================================================
ports       0 changes
pins        0 changes pin shapes
pin_order   0 changes edge and order of the pins
outline     0 changes die and core
clock_tree  0 changes cells, places and sinks of both trees
placement   0 changes no start cell moved or removed, but the 37 listed gates
listed      0 names   every name under ``except`` matched a removed gate
=========== ========= ============================================================

Its figures were cells added 45 (43 of the cone, 2 repair buffers), cells
removed 37, cells resized 1, cells moved 0 and nets rerouted 129, all within
the ECO's goals (100, 50 and 500). ``levels`` took release 1.0's partition
run on the same partition GDS and RTL. The ``record`` check had nothing to
compare in this first run and wrote the figures to ``runs/signoff.csv``.

Own checks on the ECO layout
----------------------------

======================================= ==================================================
check                                   result
======================================= ==================================================
Vt census, synthesized, placed, final   PASS, RVT 84.1% in the final layout, no SLVT; the
                                        new cells are 44 RVT and 1 LVT
floorplan check, placed and routed      all passed, west region 27.0%
scan flush                              4 chains of 12,024, 11,877, 11,729 and 996, as in
                                        release 1.0 (no register was added)
four-state reset simulation             PASS on the patched RTL of both levels and on the
                                        partition's netlist
flat timing, func and shift, SS and FF  setup +54.8 ps, hold +10.3 ps at worst
abstract against release 1.0's          equal but for the header lines; a copy with one
                                        pin moved fails
======================================= ==================================================

Not checked, or failed
----------------------

The four-state reset simulation was also tried on the top's final netlist
around the partition's (``make reset-sim-netlist``). It fails on release
1.0's netlist and on the ECO's alike: the scenario side's outputs stay
unknown. The core domain leaves reset while the scenario domain's
acknowledge is still unknown, and the gates carry the unknown through the
link's handshake, where the RTL's ``if`` statements resolve it. Gate
simulation from random start states (sign-off's ``gatesim``, on the final
netlist) shows the handshake settling. This run is listed as a miss and is
not part of ``make signoff``.

The first draft of the rule let samples between the bands clear the good
count. Its review (E2) showed that a locked loop with noise near the band's
edge and rare bad samples would drop lock, and the rule was changed before
this run.
