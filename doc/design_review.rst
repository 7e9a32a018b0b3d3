Design review
=============

The plan was reviewed against the requirements before design work, by working
concrete cases through it. Each finding below names the failing case, its
severity, the fix or the reason for none, and the bench run, proof or layout
run that covers it. Bench runs are those of :doc:`verification`; sign-off
checks are named as the sign-off command names them.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A lane muted while n < d held its accumulator behind a clock gate, so
       an echo at d = 1,000 ran as the chirp delayed by 2,000, the gated
       product left a DC offset and the first history word was never
       prefetched.
     - high
     - Accumulator, delay count and prefetch step every cycle from seeding.
       Only the table and multiply stages are gated while n < d, and the
       contribution is zeroed after them. An idle lane is gated whole.
     - run ``delays`` (d = 0, small, fractional, ``D_MAX``, compared
       bit-exactly over whole chirps)
   * - R2
     - Registers behind a clock gate never saw the synchronous reset, so a
       configuration value survived a core reset and stayed X after power-up.
     - high
     - The clock gate wrapper holds its gate open while the domain's reset is
       asserted.
     - runs ``reset_core`` (every register written, core reset, defaults
       read), four-state reset simulation, gate simulation from random starts
   * - R3
     - A scenario reset alone cleared the command FIFO's write pointer while
       the core read side ran, so the core saw phantom entries and ran an old
       commit again. The mirror case sent stale response words.
     - high
     - Pointers are cleared only by the link handshake, while both ports are
       closed (see R15).
     - runs ``reset_scen``, ``reset_core``, ``reset_both``
   * - R4
     - Static drop at the top, fed at one point per bump, came to about 2.2%
       at 1.3 W/mm², and 3.4% under a partition's SRAM column.
     - high
     - Drop split 0.5% in the partition and 2.0% at the top; each bump is a
       16 um pad fed where the M9 straps under it lie.
     - sign-off ``ir`` at each level with the workload's activity
   * - R5
     - A list write that followed a commit reached the partition while the
       swap waited out the seed read, and landed in the list about to go live
       or on the port that the seed unit was reading.
     - medium
     - The executor holds a partition's list writes and commits from its
       commit until the partition's BUSY has risen and fallen.
     - run ``lists`` (commit and write in each cycle of the seed window)
   * - R6
     - After a swap the shadow still held the list of two commits earlier, so
       a second partial update reverted the first.
     - medium
     - After each swap the partition copies the new active bank into the new
       shadow, with BUSY set until the copy ends.
     - run ``lists`` (two successive partial updates)
   * - R7
     - The kit's SRAM models OR each write into the old word, so any run
       longer than 2,048 cycles compared wrong residuals.
     - medium
     - Plain-write models of both macros, named in the sign-off
       configuration.
     - run ``workload`` (over 2,048 cycles) on RTL and both netlists
   * - R8
     - The first samples of a chirp met the old NCO, kicked the loop and gave
       a garbage first history word.
     - medium
     - The first four samples are treated as missing, the NCO restarts from
       the model advanced by four samples, and their residual is zero.
     - run ``chirps`` (first history words of every chirp)
   * - R9
     - A sensor that alternates up and down chirps got a model 0.5 cycle per
       sample off, so the residual step wrapped.
     - medium
     - Two chirps of estimates, selected by ``TRACK_CTRL.ALT``. A mean step
       above 1/16 cycle per sample sets ``STEP_LIMIT``.
     - run ``chirps`` (alternating chirps, and one beyond the step limit)
   * - R10
     - One-sample chirps every nine cycles outran seeding, mixed seeds of two
       chirps and starved commits.
     - medium
     - ``CHIRP_MIN``, never below ``L_SEED``; a start inside it is ignored
       and counted.
     - run ``short``
   * - R11
     - The FIFO words cross clocks but only the pointers were bounded; timed
       as synchronous they failed by about 200 ps.
     - medium
     - The words are qualified crossings, bounded by one ``core_clk`` period
       with hold cut.
     - sign-off ``crossings``, ``constrained`` and ``slack`` at the top
   * - R12
     - No reset cleared the list SRAMs, so unwritten entries with their valid
       bit set became false echoes, and old targets returned after a core
       reset.
     - high
     - After every reset the partition writes zero to both banks with BUSY
       set; seeding finds no target and the executor holds list writes and
       commits meanwhile.
     - run ``lists`` (one entry written after reset, no other echo), bench
       SRAM models that start random in gate simulation
   * - R13
     - After reset f0 and k are zero; a tone at 45 MHz turns half a cycle over
       the loop delay, so the unlocked loop pushes the NCO away and never
       locks.
     - high
     - ACQUIRE measures the frequency error as the phase detector's
       sample-to-sample difference over 16 pairs, presets the frequency and
       then closes the loop. ``LOCKED`` is a status bit.
     - run ``chirps`` (45 MHz after reset, LOCKED read back)
   * - R14
     - Partitions were not told when a chirp ends, so echoes ran on through
       the gap, and forever when the sensor stopped.
     - high
     - The chirp length is broadcast when the gap reaches ``GAP_MIN``
       (at most 32), and each lane mutes once n - d reaches it.
     - run ``short`` (echo muting at the chirp end)
   * - R15
     - Overlapping resets could clear one FIFO pointer and not the other, so
       the core read eleven stale entries.
     - high
     - The core side leads a handshake in which both sides clear their
       pointers only while both ports are closed, whatever the overlap.
     - run ``reset_both`` (the two resets overlapping at offsets from -12 to
       +12 cycles across link transfers)
   * - R16
     - After a scenario reset the host received the response to a read sent
       before it, and every later response was one behind.
     - medium
     - The core executes the older commands, discards their responses and
       only then completes the handshake; ``scen_rx_ready`` stays low.
     - run ``reset_scen``
   * - R17
     - A core reset cut off a response packet that the host was receiving, so
       the host misread the next response.
     - medium
     - An offered word stays until accepted, and a started packet ends with
       the abort word and last.
     - run ``reset_core`` (the host stalls on a response header across the
       core reset, and the packet ends with the abort word)
   * - R18
     - A status read sent right behind a CLEAR returned the partitions'
       sticky bits from before it, since the clear was still in the
       broadcast and status registers.
     - medium
     - The executor holds the next command until the cleared state can have
       returned (six cycles and one of margin for the partitions).
     - runs ``saturation`` and ``short`` (reads right behind each clear)
   * - R19
     - A core reset that cut a request packet left the host, which is not
       reset, mid-packet; a host that restarted with a header lost its next
       request.
     - medium
     - The host finishes the cut packet when ready returns; the receiver
       takes it up to its last word and drops it without a response.
     - run ``reset_core +seed=36`` (a packet cut by the reset)

Implementation review
---------------------

The design as first signed off was read again for what a chip team receives
with it. Each finding names the case, the fix and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - case
     - severity
     - fix
     - covered by
   * - I1
     - The Vt census read only the synthesized netlist and the placed layout.
       The clock tree, hold repair (915 buffers in the partition) and route
       repair add cells after that, so the RVT shares quoted for the final
       layouts came from no census run.
     - medium
     - ``make all`` also takes the census of the final netlist and layout of
       each level, and the result goes into the hand-off folder.
     - ``make final-census`` at both levels, in ``make signoff``
   * - I2
     - Two partition mutants survived every run: the seed multiplier's F0
       operand with bit 10 of the product dropped (24), and the length
       word's age condition stuck at 1 (98), which writes a length word that
       arrives before ``LOAD_AGE`` straight into the lanes' length.
     - medium
     - Mutant 24 changes F0 only for slope estimates with bits below bit
       10, which the reset gains never leave, so the ``delays`` run gained a
       chirp at GK = 28 with targets whose k*d sets bit 10. Mutant 98 writes
       the length early only while every lane is stopped (from age 1 to
       ``LOAD_AGE``, as the specification's lane-time rule gives), and both
       designs load the same length at ``LOAD_AGE``, so no output can differ.
     - mutants check of the release run (24 caught); ``make -f
       tests/formal/formal.mk prove-survivors`` proves 98 equivalent. The
       proofs of the clock gate mutants substitute the original's registers
       into the mutated copy, and the flow now proves every helper pair that
       justifies a substitution. The mutated copy takes the original's
       interpolation, amplitude multiplier and adder results only while a
       proved check shows their operands equal. Mutants 97 and top 23 prove
       so in two runs each. Mutant 10 proved in one run, but the sums' pair
       stayed undecided near the 300 s limit in the other, so it is listed
       as not stably proved.
       ``prove-beam-103`` proves
       mutant 103 equivalent from all registers at zero, with any inputs and
       resets of any length, by first proving a relation between the two
       copies (every register behind the seed gate equal but
       ``seed_valid`` between a reset and the next start, and the
       multiplier's stages from the slot at which they hold the current
       run's issues), then the outputs. Two observable control mutants fail
       it. From an arbitrary power-up state mutant 103 could still differ,
       because its reset does not reach the registers behind the gate
       (``runs/README.rst``)
   * - I3
     - The top's utilization in the sign-off table counts the eight
       partitions, so it says nothing of the top's own logic, and the clock's
       insertion delay and skew across the hierarchy were not given.
     - low
     - The floorplan check measures each of the top's own regions from the
       placed layout and fails above the placement density. Flat timing
       reports insertion delay and skew for the top's and the partitions'
       registers at SS and FF.
     - floorplan check and flat timing, in ``make signoff``
   * - I4
     - The scan stitching was written twice, once for each level.
     - low
     - One script, with the chain clocks, the split and the partition
       segments in each level's settings.
     - placed layouts of both levels byte-identical to those before; scan
       flush and the floorplan check's chain test
   * - I5
     - Only the top's layout picture was committed, so the partition's SRAM
       column, pin edges and the wiring at the history macro's pins could not
       be seen without a build.
     - low
     - ``make run-pictures`` writes a small picture of the routed partition
       to ``runs/``, shown in :doc:`floorplan`.
     - the release build

   * - I6
     - The four-state reset simulation ran the RTL of both levels but no
       netlist of the top. Run on the top's final netlist around the
       partition's, the scenario side's outputs stay unknown. First rated low
       as gate-level pessimism, it is a two-state fault of the handshake:
       with the scenario side powering up with ``s_ack`` high, ``s_req`` low
       and a write pointer other than 0, and both resets at their minimum
       lengths, the core side leaves reset first, takes the stale acknowledge
       and, 32 cycles after the scenario reset raises ``s_req``, executes the
       FIFO's unknown words as commands (the failing case of
       :doc:`specification`, power-up and reset rule).
     - high
     - Closed in release 1.2 by the handshake's functional ECO (reviewed as
       F1 to F7 below). The handshake proof fails on release 1.1's RTL with
       this case and passes on release 1.2's; the four-state simulation of
       release 1.2's final netlist passes with both resets falling together
       and in each order, and fails on release 1.1's
       (``runs/eco-link-handshake.rst``). It stays listed for releases 1.0
       and 1.1, with the reset sequence that avoids it in
       :doc:`integration`.
     - ``make -f tests/formal/formal.mk prove-handshake``;
       ``make LEVEL=esu_eco2 reset-sim-netlist``, in ``make signoff``

Review of the release 1.1 lock rule
-----------------------------------

The new lock rule (:doc:`specification`, lock detector) was reviewed from the
requirements, the specification and the ECO's patch alone, before the RTL
was patched. The cases worked through were ``ALT`` at the first chirp after a
core reset and after both resets, a loss of lock in mid-chirp, a locked loop
whose error sits just inside and just outside the good band, and the shortest
and longest specified chirps. The first draft of the rule let samples between
the bands clear the good count, as release 1.0 does. Each finding below was
checked against the reference model before the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - case
     - severity
     - fix
     - covered by
   * - E1
     - With ``ALT`` set after a reset and alternating chirps of 68 to 143
       samples, each up chirp's run of 64 good samples would clear the bad
       count that the down chirp gathered, so the down model would never be
       corrected (worked on an idealized turning error).
     - high
     - None needed in the model: with the loop's own dynamics the down
       model was corrected at every length tried (56 to 200 samples), at 80
       to 100 samples only after up to five returns to ACQUIRE. The
       specification states that shorter chirps carry the counts over.
     - run ``chirps``: 16 alternating chirps of 56 samples at a
       ``CHIRP_MIN`` of 64, and of 100 samples with a one-sample chirp
       between, both compared with the model
   * - E2
     - A locked loop with noise near the good band's edge (error 250 +- 12)
       and one bad sample in 1,000 dropped lock after about 64,000 samples in
       20 of 20 trials of the first draft, because samples between the bands
       broke every run of 64 good samples. Release 1.0 never dropped lock.
     - medium
     - Samples between the bands keep both counts, so 64 good samples with
       no bad sample among them clear the bad count. With the final rule no
       trial dropped lock.
     - run ``chirps``: the 65,535-sample chirp carries that noise and a bad
       sample in about 500 for 60,000 samples (129 bad samples) and must keep
       ``LOCKED``. The first draft drops lock twice in it.
   * - E3
     - The tests did not check the stated bound: the testbench printed a
       figure and compared reads with the model, which follows the same rule,
       so a bound missed by the rule itself passed.
     - medium
     - Case generation fails unless the model returns to ACQUIRE within 256
       samples of each window's start and sets ``LOCKED`` within 512 for good.
       Sign-off's ``goals`` bounds ``relock_samples`` at 512.
     - ``make eco-source`` (case generation); ``esu_eco`` goals
   * - E4
     - The testbench's ``relock_samples`` counted the first read that showed
       ``LOCKED`` even if lock dropped again later in the window, and it times
       each read by its send cycle, 5 to 46 cycles before the core takes the
       status.
     - low
     - The figure counts from the first read showing ``LOCKED`` after the
       last one that did not. The send cycle is kept and the specification
       states the offset.
     - run ``chirps``
   * - E5
     - The argument for the 256-sample bound covers an error that turns
       fast. At r units of 2^-12 cycle per sample below about 11 the return
       can take about 2048/r + 64 samples.
     - low
     - Stated in the specification. The tested windows turn at about 200 to
       270 units per sample.
     - specification
   * - E6
     - A tone that fades into noise while ``ref_valid`` stays high now sends
       the loop to ACQUIRE, and the frequency preset is taken from noise.
     - low
     - Stated in the specification. The loop acquires again when the tone
       returns, as after any loss of lock.
     - specification
   * - E7
     - After a return in mid-chirp, the corrections of the last nine TRACK
       samples still reach the NCO during the first acquisition differences
       and bias the frequency preset.
     - low
     - Stated in the specification. The mid-chirp window relocks within the
       bound with the bias.
     - run ``chirps`` (window at the 60 MHz step)

Review of the release 1.2 handshake rule
----------------------------------------

The handshake's power-up rule (:doc:`specification`, power-up and reset rule
of the handshake) was reviewed from the requirements, the specification and
the ECO's patch alone, before the RTL was patched, on a first draft of the
patch that is described where it differs. The cases worked through were the
failing case of I6, a stale ``c_req`` of 1 and of 0 seen by a scenario side
that leaves reset first, each clock starting late, a scenario reset at each
step of a handshake, each reset alone in mid-traffic, and both resets at
their minimum lengths falling at offsets from -12 to +12 ``core_clk`` cycles.
The review simulated the patched controllers, synchronizers and FIFOs about
11,100 times from random power-up states, with and without late synchronizer
bits: release 1.1 executed unknown commands in the failing case in 80 of 80
runs, the patch in none of 160, and no case deadlocked.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - case
     - severity
     - fix
     - covered by
   * - F1
     - The draft rule held "in any order and overlap", but a scenario reset
       falling 70 or more core cycles after the core's at power-up, with
       ``scen_clk`` running, let a scenario side that had not taken its
       reset complete a handshake, and an unknown command was executed (1 of
       60 runs at 70 cycles, 14 of 60 from 76); none up to 68.
     - high
     - The rule states its precondition: both reset pins low while the
       clocks start, as a power-on reset holds them. The specification gives
       the measured limit.
     - the proof, whose reset pins are low from the start
   * - F2
     - The path with an acknowledge already high at the end of the core's
       32 cycles is taken after every core reset, not only at power-up, so
       the scenario side is open for about 35 cycles before the core side
       opens. A scenario reset in that window loses the commands received in
       it (up to 7), which release 1.1 executed.
     - medium
     - Kept as a cost of the rule. The draft opened at once on an
       acknowledge seen to rise after the wait; its deeper next-state logic
       missed setup by 112 ps after the ECO's repair, so the final patch takes
       the 32 cycles on every handshake, which widens the window. The
       specification and the interface's reset section now state it.
     - none in the project; the review's sweep (241 of 1,200 runs lost
       commands)
   * - F3
     - The enables are not gated by the core's synchronized reset, so on the
       edge where a core reset acts the executor can still take a command or
       write a response, which can reach the host (release 1.0 and 1.1 alike).
     - medium
     - Not changed. A gated enable changes the function of every register
       that the executor writes, which would have made the ECO about 800
       gates. The specification allows the ports to work for the two
       synchronizer cycles after a reset pin falls; the step that promised
       the gate was taken out of the specification.
     - listed
   * - F4
     - A core reset that acts one cycle after the core side drops ``c_req``
       lets the scenario side see a one-cycle low and open its ports for one
       ``scen_clk`` cycle, 11.5 ns after ``core_rst_n`` fell; a command taken
       then is lost (16 of 282 runs with a second core reset; release 1.1
       alike).
     - medium
     - Not changed. Opening only while ``c_req`` is still low changes the
       scenario side's ``port_open_next`` and with it the receiver's and
       transmitter's logic: tried, the ECO grew to 922 gates out and 891 in.
       The window lies within the specification's few ``scen_clk`` cycles
       after ``core_rst_n`` falls.
     - listed
   * - F5
     - Completion was measured at up to 81.1 core cycles after the later
       reset pin's rise, and the longest path by analysis is about 88.
       After a scenario reset alone the core side first executes the commands
       already queued, which the controller does not bound.
     - low
     - The bound excludes the drain and is set at 128 cycles, with margin
       over the measured 81.1 and the analysis's 88.
     - the proof's rise and bound tasks (128 passes, 96 fails)
   * - F6
     - Wording: the draft's "three successive cycles", "neither side used its
       pointers in between" (a core side not yet reset may use them), and
       the costs paragraph.
     - low
     - Reworded in the specification.
     - none needed
   * - F7
     - The four-state reset testbench only checked that outputs were known:
       a deadlock, an unknown command or a reset that never fell passed, and
       its resets, no longer aligned to clock edges, were a little shorter
       than the minimums.
     - medium
     - Each reset now falls and rises at a falling edge of its own clock and
       lasts exactly its minimum; a negative delay stops the run; the run
       fails unless both resets were applied and ``scen_rx_ready`` rose. The
       fault itself needs chosen power-up values, which the proof's case
       task and the bench's random starts give.
     - ``make LEVEL=esu_eco2 reset-sim reset-sim-netlist``

Review of the release 1.3 partition
-----------------------------------

The power revision (:doc:`specification`, clock gates of release 1.3) was
reviewed twice. The plan was reviewed before the RTL was changed (P1 to P3).
A reviewer who had not worked on the change was then given the requirements,
the specification and the change, and worked on the first revised layout,
before the command word's gate was added. That review's findings on the
design are Q1 to Q11, and those on its evidence and documents Q12 to Q14. Sign-off
checks named below are those of ``esu_beam2`` and ``esu3``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - case
     - severity
     - fix
     - covered by
   * - P1
     - With a gate in each SRAM wrapper, release 1.0's clock tree step finds
       no load behind the macro's clock net and stops for all three macros.
       Hanging gate and buffer beside a leaf instead makes the macros 33 to
       38 ps late at SS, past the 20 ps skew bound, and brings back hold
       buffers beside the macro column.
     - high
     - A memory clock step of ``esu_beam2``'s own hangs each gate higher in
       the register tree, so that gate and buffer arrive with the
       registers. Release 1.0's step is unchanged.
     - ``make LEVEL=esu_beam2 clock-latency`` at SS and FF; sign-off
       ``slack`` of ``esu_beam2`` (hold at FF); ``make LEVEL=esu3
       flat-timing``
   * - P2
     - Keeping the top's database would make the revised block keep the
       name ``esu_beam``, so two different GDS and Liberty views would share
       one cell name, and a top on the shared configuration would merge
       release 1.0's GDS and count its power.
     - medium
     - The revised block is the cell ``esu_beam2``. ``esu3`` swaps the
       eight masters in release 1.2's routed top and reads ``esu_beam2``'s
       views, GDS and sign-off run.
     - sign-off ``frozen``, ``levels``, ``lvs`` and ``power`` of ``esu3``
   * - P3
     - The SRAM view charges the clock pin on every edge whatever ``ce_in``
       is and has no access energy, so nearly all of the saving is a charge
       that only the placeholder view makes. Stated as recovered power, it
       would lead an integrator to budget the chip about 34 mW low.
     - medium
     - The power figures are stated as estimates on that view, the SRAM
       clock-pin power is reported on its own line, and a goal holds the
       power outside the macros to release 1.0's.
     - ``runs/power-revision.rst``; :doc:`integration`, release 1.3;
       ``esu_beam2`` goal ``logic_power_mw``

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - case
     - severity
     - fix
     - covered by
   * - Q1
     - A seed read in the first cycle after a swap. Sound. The project bench
       hits the case only twice.
     - none
     - None needed.
     - lockstep test (155 such reads)
   * - Q2
     - The copy into the new shadow after a swap. Sound, with a bank-to-bank
       setup slack of +440 ps at SS.
     - none
     - None needed.
     - run ``lists`` (3,840 copy writes); lockstep test
   * - Q3
     - The clearing pass after reset, which writes both banks at once.
       Sound.
     - none
     - None needed.
     - runs ``reset_core`` and ``reset_both``; the lockstep test's resets
   * - Q4
     - A list write in a cycle of the seed read. Sound. The project bench
       never hits the case.
     - none
     - None needed.
     - lockstep test (131 such writes)
   * - Q5
     - The history slots. Sound. The slot 0 write is enabled in every
       schedule, and slots 6 and 7 stay closed with ``TARGETS`` = 5.
     - none
     - None needed.
     - lockstep test (slot counts in :doc:`verification`)
   * - Q6
     - Read data held while the macro's clock is stopped. Sound. The
       reviewer's run with the read data poisoned outside the cycle after an
       access passed, since reads are used only in that cycle.
     - none
     - None needed.
     - lockstep test, held data check
   * - Q7
     - Scan shift and capture. The chains pass (2 x 2,004). Each macro is
       clocked on every shift edge with unknown controls, as in release 1.0,
       and a bank is written about 1,100 times during a flush. The macros'
       contents after test are undefined until the clearing pass after
       reset, and the history's are not read before being written.
     - low
     - Stated in the specification (test and scan).
     - scan flush of ``esu_beam2`` and ``esu3``
   * - Q8
     - Setup of the new gates' enable paths at SS. Sound.
     - none
     - None needed.
     - ``make clock-latency`` (enable paths, final layout)
   * - Q9
     - Hold at the macro pins at FF. Sound, but an estimate on the
       typical-only macro view with its 50 ps hold: +16.9 ps (bank B), +17.2
       ps (history) and +35.5 ps (bank A) on the reviewer's layout.
     - none
     - None needed.
     - sign-off ``slack`` of ``esu_beam2`` (hold at FF)
   * - Q10
     - Four-state reset with the gates' latches unknown. The gated clocks are
       unknown for cycles 1 to 4 and known from edge 5. At edge 5 the gate is
       open for reset while the macro's controls are still unknown, so the
       macro sees one access with unknown controls. The simulation model
       ignores an unknown enable. In silicon this is a random write, which
       the clearing pass overwrites or which is not read. Older than this
       change, the history is written every eight cycles at an unknown
       address until the first chirp start, since the word index has no
       reset. Both are harmless.
     - low
     - None needed.
     - ``make LEVEL=esu_beam2 reset-sim``; ``make LEVEL=esu3 reset-sim
       reset-sim-netlist``
   * - Q11
     - The memory clock step's latency against the registers' at both
       corners. Within bounds, but the step matches only the SS arrival on
       placement parasitics, and the gate's delay grows about 2.1 times from
       FF to SS against about 1.65 times for buffers.
     - low
     - The measured offsets at both corners are reported and given in
       :doc:`verification`.
     - ``make clock-latency``
   * - Q12
     - The criterion for the partitions' insertion delay at the top checked
       one side only, and a shift at SS went unchecked.
     - low
     - Flat timing of the top is run in both modes at both corners.
     - ``make LEVEL=esu3 flat-timing`` (func and shift, SS and FF)
   * - Q13
     - The runs that cover these findings were not part of ``make signoff``.
     - medium
     - They were added to ``make signoff``.
     - ``make signoff``
   * - Q14
     - The design description gave the gate's clock a lead of 40 to 70 ps
       over the macro's clock pin. The layout shows 76 to 77 ps at SS and 39
       to 41 ps at FF.
     - low
     - The documents give the measured arrivals.
     - ``make clock-latency``

Known weaknesses
----------------

These were found by the model's loop study, the tracker's unit runs and
reasoning. Each is stated with its effect. W1 is closed in release 1.1, and the
others stay open.

.. list-table::
   :header-rows: 1
   :widths: 5 55 40

   * - #
     - weakness
     - effect and reason for no fix yet
   * - W1
     - With ``ALT`` set right after reset, the first down chirp starts from
       est1 = 0. The loop cannot pull in (755 samples with ``|e| >= 1/4``
       cycle), and because the rotating error keeps passing through the good
       band, the bad count never reaches 256 and the loop never returns to
       ACQUIRE. The down chirps that follow start from that chirp's wrong
       estimate and do not lock either.
     - Closed in release 1.1 by the lock rule's functional ECO (reviewed as
       E1 to E7 above). Run ``chirps`` of the ECO returns to ACQUIRE within
       121 samples and relocks within 275 in both reset cases, fails on
       release 1.0's rule (sign-off's fault run of ``esu_eco``) and passes on
       the ECO (``runs/release-1.1.rst``).
   * - W2
     - The f0 estimate F - K*n_last magnifies slow wander of the slope
       integrator: on 45,000-sample chirps k was off by up to 4% and f0 by
       up to 0.013 cycle per sample with the reset gains.
     - The next chirp starts further from the tone and spends longer in
       pull-in. Chirps of the specified bench lengths (up to 13,000 samples)
       stay within 1%.
   * - W3
     - The phase detector's table reads 0 below 21 to 40 units of 2^-12
       cycle and errs by up to 42 units.
     - A dead zone of about 0.01 cycle in the locked loop, which shows as
       phase noise of that size in the residual.
   * - W4
     - Every chirp restarts the NCO at model phase 0, so up to half a cycle
       of pull-in over the first 100 to 200 samples goes into the residual
       and the echoes.
     - The echo's first samples carry the loop's phase transient. Presetting
       the phase from the first usable sample would remove it.


Review of release 1.4
---------------------

Release 1.4 respins the top to close F2 to F4 of the release 1.2 review and
the four-state orders that release 1.3's netlist failed, and gives both
levels spare cells (:doc:`specification`, reset rules of release 1.4;
:doc:`floorplan`, spare cells). The plan was reviewed before the RTL was
changed (S1 to S4). F2, F3 and F4 above are closed in release 1.4 by the
rules of that section and stay as stated for releases 1.2 and 1.3.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - case
     - severity
     - fix
     - covered by
   * - S1
     - The four-state orders first asked for either reset released up to
       1,000 cycles after the other. With both pins low from power-up
       release 1.3 already passes, so the rule could not tell the releases
       apart, while a scenario pin falling 1,000 ``scen_clk`` cycles late
       (2,880 ``core_clk`` cycles) cannot be met inside the 128-cycle bound
       (F1 saw an unknown command from 70 cycles).
     - high
     - The orders are both pins low from power-up and released 0 to 1,000
       cycles apart in either order, the core pin falling 10 to 1,000 cycles
       after the scenario's, and the scenario pin falling late only within
       F1's limit of 68 cycles. A ``c_req`` high takes the scenario side to
       a known state from any state, and the core side's first wait is 74
       cycles.
     - ``make LEVEL=esu4 reset-sim reset-sim-netlist`` in ``make signoff``
       (eleven orders); release 1.3's netlist fails the core-late and
       scenario-late orders (:doc:`verification`, release 1.4)
   * - S2
     - A one-sample filter on ``c_req`` meets "a one-cycle low never opens"
       yet a 3.33 ns low sampled twice at 3.2 ns still opens the ports
       12.6 ns after the fall, and a bound of four cycles after the fall
       rejected the correct closing path of five ``scen_clk`` cycles when
       the first stage resolves late.
     - medium
     - No filter: the ports open only behind the core side's open level
       ``c_open``, which a short low never raises. The rule bounds
       ``scen_rx_ready`` by N = 14.1 ns after the fall, derived with a late
       first stage, and the proof checks it at the specified clock ratio.
     - ``make -f tests/formal/formal.mk prove-handshake-1.4``; F4 sweep
       (``make -f tests/link_sweep/link_sweep.mk f4-sweep``)
   * - S3
     - A spare flop that is not a scan flop fails the floorplan check's
       "every flop is a scan flop", an ``SDFHx1`` off the chains fails "on a
       chain", an unclocked one is an unconstrained endpoint, and tied
       inputs could fail the structure check.
     - medium
     - Spare flops are ``SDFHx1`` clocked from the nearest leaf of their
       region's clock with D, SI and SE tied. The floorplan check and the
       scan flush exempt ``spare_*`` by name with the reason, and the check
       fails on a flop off the chains under another name. Sign-off's
       ``structure`` and ``constrained`` need no entry.
     - ``make LEVEL=esu_beam3 spare-fault`` in CI; sign-off ``structure``,
       ``constrained`` of ``esu_beam3`` and ``esu4``
   * - S4
     - The kit has no 2:1 multiplexer, and a 1% pool on a 30 um grid gives 2
       or 3 groups (16 to 24 gates) inside the 9 x 46 um and 27 x 92 um
       boxes of the 43- and 59-gate ECOs of releases 1.1 and 1.2, with no
       clock gate.
     - medium
     - AO22 with an inverter stands for the multiplexer. The top's pool is
       about 2.6% of its cells, 28 of 53 groups in the west region, flops on
       both clocks, and an ``ICGx1`` in every fourth group. The integration
       notes say what a metal-only change cannot do.
     - spare list in ``handoff/esu4/``; ``make LEVEL=esu4 spare-reach``
       (``runs/release-1.4-respin.rst``)

The plan review also found these sound: the completion bound with a filter
and a core-open crossing, the abstracts from a fresh layout, the cell
ceilings, the partition's area, the FIFO depth for F2's window, the F3 case
in the proof harness, the abort word's path, the tie cells of the kit and the
new synchronizer flops on the ``scen_clk`` chain.

A reviewer who had not worked on the change was then given the requirements,
the specification and the change, and worked these cases through the changed
RTL before the layout was final: a scenario reset in each cycle of the window
before the core side opens, a core reset on each of the four cycles after
``c_req`` falls, a core reset with a response packet half sent, a scenario
reset in mid-packet, both resets from an unknown power-up state in the
orders of the rule, scan shift and capture through the new link logic, and
the new crossing's entry in the sign-off configuration. The reviewer found
no fault in function. R1 to R3 are that review's findings, R4 a case that the
extended handshake proof found.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - case
     - severity
     - fix
     - covered by
   * - R1
     - The first derivation of N (14.1 ns) left out the reset input's path to
       its synchronizer and ``c_open``'s path to the scenario side's, each of
       which the constraints allow 1.111 ns. With both at 1.0 ns a core pin
       falling while the core side is open leaves ``scen_rx_ready`` high in
       a cycle that starts 16.04 ns after the fall.
     - medium
     - The specification states N = 16.3 ns with both path terms, and
       14.1 ns without them, as the proof and the sweep model the
       crossings. The RTL is unchanged.
     - F4 sweep (last high cycle 9.06 ns after a fall, checked against
       14.1 ns); ``prove-handshake-1.4``
   * - R2
     - The margin for a late scenario pin was counted with the scenario
       reset acting on the third edge and the core side sampling at 78
       cycles. With a late first stage and the path delays the derivation
       covers about 63 cycles, not 68, and the completion bound's longest
       path with all four crossings at their path limit is 127.9 of 128
       cycles.
     - low
     - The specification states both. Between 63 and 68 cycles the core
       side reads a known acknowledge and restarts once, so no output
       becomes unknown; the four-state simulation runs the order at 68
       cycles on the final netlist.
     - ``make LEVEL=esu4 reset-sim-netlist`` (``scen_fall_after=68``)
   * - R3
     - From an unknown power-up state the transmitter becomes known only
       once it can give up its word, so a host that holds ``scen_tx_ready``
       low through the handshake leaves ``scen_tx_valid`` and
       ``scen_tx_last`` unknown in a gate netlist (shown on a netlist of
       the scenario side alone). The receiver depends on ``scen_rx_valid``
       low in the same way. The RTL hides it.
     - low
     - Not changed, since an offered word must be kept until it is taken.
       The specification states that the four-state rule holds with the
       host keeping ``scen_rx_valid`` low and ``scen_tx_ready`` high until
       the link has opened.
     - listed; the four-state runs hold the host so
   * - R4
     - A core pin that falls two ``core_clk`` cycles before the core side's
       second wait ends lets the core side enter its open state for one
       cycle before the reset acts. The one-cycle ``c_open`` is sampled by
       the scenario side, which opens its ports for one ``scen_clk`` cycle
       about 7 ns after that fall, with the core side in reset.
     - low
     - None needed: the opening lies inside N of the fall, as the rule
       allows for a longer ``c_req`` low that ended just before the reset
       acted, and a command taken then is discarded with the core reset.
       The specification says so.
     - ``prove-handshake-1.4`` (property of the rule with the window)

The reviewer found these sound: no command accepted while the core side is
closed, the four cycles after ``c_req`` falls, the abort word and the
response order, a command completed on the edge before a scenario reset
(written on the reset edge and seen by the core side before it can find the
FIFO empty), the new flops on ungated clocks without special resets for
scan, ``c_open`` as the only new crossing, from a flop, listed and
constrained, F3's enables, and nothing else changed but ``scen_tx_last``
reading 0 while the port is closed and idle.

Review of release 1.5
---------------------

Release 1.5 is a 1.0 GHz grade of release 1.4 (:doc:`specification`, speed
grade of release 1.5). Its plan was reviewed before the grade was built,
with the requirements, the plan and the signed-off design, for its budgets,
the link's bounds at the new clock ratio and its normal use. The plan was
corrected for each finding.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - case
     - severity
     - fix
     - covered by
   * - V1
     - The plan scaled the reference input's 0.722 ns to 65% of the period,
       but its reason, a neighbouring receiver that launches late, is a
       delay. At 0.722 ns release 1.4's first stage (330 ps from the mean
       arrival) misses by 52 ps, and the mean moves with new partition trees.
     - high
     - The limit stays 0.722 ns and the first stage is designed. Of its
       330 ps about 150 were hold delay, needed because the capture
       registers were clocked after the mean at FF, so clocking them later
       would not close it. They are clocked one tree level ahead instead
       (``flow/esu_1g/reference_clock.tcl``, listed under
       ``[[timing.offset]]``), and the second stage is closed against them.
     - sign-off ``slack`` and ``clocks`` of ``esu_1g`` (first stage
       +37.3 ps, worst path +27.7 ps in the second stage), flat timing
       (+15.8 ps at SS), ``runs/release-1.5-closure.rst``
   * - V2
     - At 3.2 ``core_clk`` periods per ``scen_clk`` period the completion
       bound's longest path is 126.8 cycles, 130.8 with the four crossings
       at their path limit, past 128. Holding 128 by a count would change
       release 1.4's RTL and cut the first wait's cover to 59 cycles, and
       the proof's clock model (2 or 3 periods) cannot represent 3.2.
     - medium
     - No count changes. The bound is restated for the grade, 131 cycles
       (131 ns), and the proof's clock model takes three or four core
       periods per ``scen_clk`` period.
     - ``make -f tests/formal/formal.mk prove-handshake-1.5`` in ``make
       signoff``; the four-state simulations at the grade's clocks
       (``tests/grade/grade.mk``, ``reset-sim-1g`` and
       ``reset-sim-netlist-1g``)
   * - V3
     - After a core reset release 1.4 reopens the ports 111 to 114 cycles
       after the pin rises, about 114 to 117 at 1.0 GHz, and a list write
       crosses in 9.6 instead of 8.6 core cycles, so a lockstep run against
       release 1.4 at the link's ports would fail.
     - medium
     - The grade's RTL is release 1.4's but for the partition's module
       name, proved equal. The function is exact inside ``core_clk`` for a
       command's execution cycle, and the link's timings are derived again.
     - ``make -f tests/grade/grade.mk equivalence-1g`` and its fault; every
       bench test at ``+period_ns=1.0`` (sign-off ``bench`` and
       ``gatesim`` of both levels); the F4 sweep at 1.0 GHz, in which the
       ports reopen 112 to 115 cycles after a core reset alone (112 to 114
       in the same sweep at 900 MHz)
   * - V4
     - The locked testbench instantiates ``esu dut``, so a top renamed
       ``esu_1g`` elaborates neither RTL nor netlist under it.
     - medium
     - The top keeps module and cell ``esu`` under the configuration name
       ``esu_1g``, with release 1.0's abstract but for the header. Only the
       partition takes a new cell name.
     - sign-off ``bench`` and ``gatesim`` of ``esu_1g``; ``make
       LEVEL=esu_1g eco-abstract``
   * - V5
     - The SRAM view's power scales exactly with the clock, and leakage
       outside the SRAMs is about 0.008 mW, so power goals of 23.4 and
       198 mW were looser than their parts.
     - low
     - Goals of 22.8 mW per partition, 8.83 mW of it outside the SRAMs, and
       193 mW at the top.
     - sign-off ``power`` and ``goals`` of both levels (22.35, 8.48 and
       188.4 mW), ``make LEVEL=esu_beam_1g power-groups``
   * - V6
     - The four-state and sweep benches fix the core period at 1.111 ns, and
       the F4 sweep's window defaults to 14.1 ns, so at 1.0 GHz it would
       accept an opening 13.6 to 14.1 ns after the fall.
     - low
     - ``eco/bench_period.patch`` gives the benches the period as a
       plusarg, 1.111 ns by default, in the grade's copy only. The F4
       sweep checks 13.6 ns. The sweep bench also takes the width of its
       phase search as a plusarg, since at 1.0 ns the clocks' edges meet at
       phases 0.2 ns apart and the default 0.1 ns window missed some.
     - ``make -f tests/link_sweep/link_sweep.mk link-sweeps-1g
       f4-sweep-1g-fault``; the four-state runs at the grade's clocks
   * - V7
     - The partition's only path near its port budget is the command gate's
       enable from ``bc_cmd_valid`` (+77.5 ps at 900 MHz, about +38 ps at
       1.0 GHz with the 35% inside share), so moving the split outward
       fails it and closes nothing else.
     - low
     - The 65/35 split stays.
     - sign-off ``slack`` of ``esu_beam_1g`` (+61.8 ps; the enable path
       +92.1 ps at SS)

The plan review also found these sound: the drop split of 0.4% and 2.1%
(0.29% and 1.97% were reached), the SRAM powers of 4.444 and 2.778 mW, the
flat paths across the boundary, hold and shift, which do not depend on the
core period, the bench's clock plusarg (its rate figure is exactly 1,000.0
when every sample matches), and the beam outputs' 467 ps from the mean
arrival, which needs the chip's tree balanced against the block's insertion
delay.

Review of release 1.6
---------------------

Release 1.6 adds the sticky status bit ``LOCK_LOST`` (``TRACKER`` bit 4) to
both grades as a metal-only ECO (:doc:`specification`, loss-of-lock status).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - case
     - severity
     - fix
     - covered by
   * - M1
     - Used spares still look spare. The floorplan check requires every
       ``spare_*`` input on its group's tie cells, so the used flops' D pins
       and every used gate input fail it, and the spare list, which finds
       spares by name, still offers all 650 cells, so that a later ECO could
       take the ``LOCK_LOST`` flop. Renaming them breaks the group rule.
     - medium
     - ``scripts/eco_spares.py`` writes the list of the spares that it used
       (``spares_used.txt``). The floorplan check takes it with
       ``--used-spares``, checks the listed cells as logic (the flops on a
       chain with SE on the ``scan_en`` tree) and fails on any other spare
       that drives a load. The hand-off spare list leaves them out (638 of
       650 offered).
     - ``make LEVEL=esu4_metal check-floorplan used-spare-fault`` and the
       same for ``esu_1g_metal``; ``handoff/esu4_metal/esu_spares.txt`` and
       ``handoff/esu_1g_metal/esu_spares.txt``
   * - M2
     - Function off the chains. The specification exempts spare flops
       because an unused spare has nothing to test. Once used, the sticky
       flop and its set and clear gates could not be loaded or captured, so
       the block would no longer be full scan.
     - medium
     - Both flops join a ``core_clk`` chain in the same metal change, at the
       link between two top flops that they lengthen least, with SE on the
       ``scan_en`` net of the link's next flop. Two inverting flops keep the
       chain's polarity. ``scripts/scan_chains.py`` exempts a spare flop only
       while its D, SI and SE sit on one tie net.
     - ``make LEVEL=esu4_metal scan-flush`` (chain 2 of 11,733 flops, 11,731
       in release 1.4) and the same for ``esu_1g_metal``
   * - M3
     - Rerouting beyond the changed nets. The router also moves neighbouring
       wires and clock trunks, even fixed ones, and on ``esu_1g`` the
       reference capture offset (46 ps in a 50 ps window), the second stage
       (+15.8 ps flat) and hold (+8.1 ps) rest on the tree, with no sizing or
       hold buffer possible in metal.
     - medium
     - ``flow/metal_eco.tcl`` routes only the 27 touched nets, in a session
       in which every other net is special with its wiring as special
       shapes. ``scripts/def_splice.py`` puts their wiring into the patched
       layout, in which every other net is as the release left it.
       ``clock_tree`` joins the ``[frozen]`` keep list.
     - sign-off ``frozen`` (``nets_rerouted``), ``clocks`` and ``slack`` of
       both ECO levels, and ``make LEVEL=esu_1g_metal flat-timing``
   * - M4
     - ``LOCKED`` falls only on the return to ACQUIRE, 64 bad usable samples
       after a loss, counted across chirps. A loss in a chirp's last 64
       usable samples is flagged only in a later chirp, and not at all if the
       next chirp pulls in before 64 bad samples, while the estimates of the
       chirp that lost lock may already be wrong.
     - medium
     - None in the RTL: the bit follows ``LOCKED``. The latency is stated in
       the specification and the interface, with the advice that a host that
       finds the bit set also discards the chirp before the one in which it
       was set.
     - ``make -f tests/lock_lost/lock_lost.mk lock-lost-1.4 lock-lost-1g``,
       test ``lock_lost_chirp_end`` (a loss in the last 40 usable samples,
       flagged in the next chirp, and never flagged when the next chirp pulls
       in), with ``lock_lost_reset`` and ``lock_lost_no_reset``
   * - M5
     - Before release 1.6 a loss of lock showed only as ``LOCKED`` low in a
       status read. In the bench's relock windows ``LOCKED`` was low for 113
       to 160 samples, so a host that polled less often than about every 80
       samples could miss a loss.
     - low
     - ``LOCK_LOST`` holds the loss until ``CLEAR`` bit 4.
     - run ``chirps`` (its relock windows, 160, 153 and 113 samples of
       ``LOCKED`` low in the model); test ``lock_lost_mid_chirp``
