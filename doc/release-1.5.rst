Release 1.5
===========

Release 1.5 of Upwelling-ESU is a 1.0 GHz speed grade of release 1.4, for
stimulators of wider-band sensors: ``core_clk`` runs at 1.0 ns, so every
beam gives 1,000 MS/s, and ``scen_clk`` stays at 3.2 ns. Its RTL is release
1.4's with only the partition's cell name changed, proved equal to it. The
partition ``esu_beam_1g`` and the top (configuration ``esu_1g``, module and
cell ``esu``) are laid out anew with release 1.0's outlines, floorplans and
pins, so that a chip takes either grade on one floorplan. The sign-off
configurations ``esu_beam_1g`` and ``esu_1g`` have locked limits of their
own. Release 1.4 stays the 900 MHz grade, and releases 1.0 to 1.4 are
unchanged. The release is commit ``b7f3017``, whose release run from a clean
clone gave SIGNOFF PASS for all ten configurations, rebuilt releases 1.0 to
1.4 byte for byte and passed every own check (``runs/release-1.5.rst``).

What changed
------------

The grade is closed by implementation. The partition met 1.0 ns with release
1.4's flow as it stood. At the top the reference input, whose budget keeps
its 0.722 ns, missed by 4.2 ps, because about 150 ps of its first stage were
hold delay: its capture registers were clocked after the mean arrival at FF.
The grade clocks those 25 registers one tree level ahead of the others
(``flow/esu_1g/reference_clock.tcl``), which the sign-off configuration lists
as a clock offset, and closes the second stage against them
(``runs/release-1.5-closure.rst``). No RTL change, Vt rule or sizing rule was
added.

The link's function inside ``core_clk`` is release 1.4's for a command's
execution cycle, but the cycles in which commands arrive and in which the
ports reopen move with the clock ratio of 3.2. The bounds of the link's reset
rules are derived again in :doc:`specification` (speed grade of release 1.5):
N is 15.6 ns and the handshake completes within 131 ``core_clk`` cycles
(131 ns) of the later reset pin's rise. After a core reset alone the ports
reopen 112 to 115 cycles after the pin rises in the F4 sweep at 1.0 GHz,
against 112 to 114 at 900 MHz. No wait count changed. The plan's
review findings V1 to V7 are in :doc:`design_review` with their covering runs,
and the notes for a chip team in :doc:`integration`.

Contents
--------

==================================== =================================================
item                                 where
==================================== =================================================
partition name and design            ``eco/speed_grade.patch``, applied after release
descriptions                         1.4's four patches by ``make eco5-source`` to
                                     ``build/eco5/src``
bench clock as a plusarg             ``eco/bench_period.patch``, in the same copy:
                                     ``+period_ns`` (default 1.111 ns) in the
                                     four-state and sweep benches, and
                                     ``+phase_window_ns`` (default 0.1 ns) in the
                                     sweep bench's F4 phase search
constraints                          ``constraints/esu_1g.sdc``,
                                     ``constraints/esu_beam_1g.sdc``, written by
                                     ``make grade-sdc`` (``scripts/grade_sdc.py``)
partition flow                       ``flow/esu_beam_1g/`` on release 1.4's settings
top flow                             ``flow/esu_1g/``, with the reference clock step
proof                                ``tests/formal/`` (``prove-handshake-1.5``)
tests                                ``tests/grade/``, ``tests/link_sweep/``
                                     (``link-sweeps-1g``), ``tests/memory_gate/``
                                     (``lockstep-esu_beam_1g``)
sign-off configurations              ``signoff/esu_beam_1g.toml``, ``signoff/esu_1g.toml``
hand-off views, Vt census, spares    ``handoff/esu_beam_1g/``, ``handoff/esu_1g/``
run records                          ``runs/release-1.5-closure.rst``,
                                     ``runs/release-1.5.rst``
==================================== =================================================

Shared scripts gained settings whose defaults leave earlier releases as they
were: the clock tree step sources the scripts named by ``POST_TREE_TCL``
(none by default), the floorplan check reads a level's settings through its
``include`` lines, the reset and sweep wrappers take ``RESET_PLUSARGS`` and
``LINK_SWEEP_TB``, and ``scripts/eco_stack.py`` adds ``--bench-plusarg``.

Figures
-------

From the working build, which the release run rebuilt byte for byte (power
and drop are estimates on the SRAM views):

==================================== ==================== ====================
figure                               ``esu_beam_1g``      ``esu_1g``
==================================== ==================== ====================
setup slack, SS                      +61.8 ps             +27.7 ps
hold slack, worst (FF)               +7.3 ps              +8.1 ps
flat timing, SS setup / FF hold      n/a                  +15.8 / +8.3 ps
power, workload (goal)               22.35 mW (22.8)      188.4 mW (193)
power outside the SRAMs (goal)       8.48 mW (8.83)       n/a
static drop, worst rail (limit)      0.29% (0.4%)         1.97% (2.1%)
cells, synthesis / final layout      28,935 / 31,973      18,364 / 22,083
RVT share, final layout              74.0%                81.3%
beam output rate                     1,000 MS/s           1,000 MS/s
==================================== ==================== ====================

Known limits
------------

* The reference capture registers' offset rests on the top's clock tree.
  Any change to the top that rebuilds the tree must read the first stage's
  hold delay and the clock check's window again.
* The second stage of the reference input is the top's worst path, with
  +27.7 ps at sign-off and +15.8 ps in flat timing.
* The handshake proof's safety task with free clocks up to a ratio of four,
  which covers 3.2, was added to ``prove-handshake-1.5`` after the release
  run. It passed in release 1.6's release run (``runs/release-1.6.rst``).
* Power rests on the SRAM placeholder views, as in releases 1.3 and 1.4.
* F4 of release 1.4's handshake proof gave no answer within 900 s in the
  first release run, at ``5489cdb``; its limit is now 2,400 s, and it took
  522 s in the release run.
* Open items of release 1.4 stand as listed in its release note.
