Runs
====

Each row is a run that decided something, with the stage it reached. Setup
and hold are the worst slack at SS (setup) and over every corner and mode
(hold), in ns; layout figures before routing use ideal clocks. A record
named in the last column gives the cause and the fix.

=================================== ============ ========== ====== ====== ======= ========= ===== ============ ==============================
run                                 level        stage      WNS    TNS    hold    overflow  DRC   area um2     record
=================================== ============ ========== ====== ====== ======= ========= ===== ============ ==============================
first synthesis, TARGETS = 4        esu_beam     synthesis  n/a    n/a    n/a     n/a       n/a   4,508        ``targets_sizing.rst``
synthesis, TARGETS = 3 and 5        esu_beam     synthesis  n/a    n/a    n/a     n/a       n/a   3,984/5,025  ``targets_sizing.rst``
placement, TARGETS = 4              esu_beam     placement  +0.045 0      +0.022  n/a       n/a   4,508        this table
route A, first grid                 esu_beam     sign-off   +0.104 0      +0.011  0         0     3,809        ``esu_beam-route.rst``
route B, SRAM macro grid            esu_beam     sign-off   +0.063 0      +0.001  0         0     3,809        ``esu_beam-route.rst``
route C, shift hold repaired        esu_beam     sign-off   +0.068 0      +0.011  0         0     3,809        ``esu_beam-route.rst``
placement, scan ports on core_clk   esu          placement  -0.658 -1.303 n/a     n/a       n/a   n/a          ``esu-place-scan-ports.rst``
placement, region groups lost       esu          placement  +0.087 0      n/a     n/a       n/a   n/a          ``esu-place-regions.rst``
placement, partition's views        esu          placement  +0.077 0      +0.026  n/a       n/a   3,028        ``esu-place-final-views.rst``
top clock tree, output lane         esu          clock tree n/a    n/a    n/a     n/a       n/a   n/a          ``esu-cts-output-lane.rst``
global route, crosstalk repair off  esu          global rt  +0.052 0      +0.009  33        n/a   n/a          ``esu-grt-crosstalk.rst``
detailed route, stacks trimmed      esu          route      n/a    n/a    n/a     0         0     n/a          ``esu-route-v8.rst``
whole sign-off, run 1               esu          sign-off   +0.082 0      +0.010  0         0     3,096        ``esu-signoff-flat.rst``
whole sign-off, run 2, west feed    esu          sign-off   +0.081 0      +0.009  0         0     3,096        ``esu-grid-west-feed.rst``
final, partition (PASS)             esu_beam     sign-off   +0.068 0      +0.011  0         0     3,809        ``signoff-final.rst``
final, top (PASS)                   esu          sign-off   +0.081 0      +0.009  0         0     3,096        ``signoff-final.rst``
ECO, hold margin 15 ps              esu_beam     ECO        +0.058 0      +0.016  n/a       0     n/a          ``eco-stage.rst``
ECO, setup margin 90 ps             esu          ECO        +0.102 0      +0.010  n/a       0     n/a          ``eco-stage.rst``
release 1.0, partition (PASS)       esu_beam     sign-off   +0.068 0      +0.011  0         0     3,809        ``release-1.0.rst``
release 1.0, top (PASS)             esu          sign-off   +0.081 0      +0.009  0         0     3,096        ``release-1.0.rst``
lock rule ECO, patched and routed   esu_eco      ECO        -0.130 n/a    +0.010  n/a       0     n/a          ``eco-lock-rule.rst``
lock rule ECO, repaired (PASS)      esu_eco      sign-off   +0.081 0      +0.009  0         0     3,097        ``eco-lock-rule.rst``
release 1.1, partition (PASS)       esu_beam     sign-off   +0.068 0      +0.011  0         0     3,809        ``release-1.1.rst``
release 1.1, top 1.0 (PASS)         esu          sign-off   +0.081 0      +0.009  0         0     3,096        ``release-1.1.rst``
release 1.1, ECO (PASS)             esu_eco      sign-off   +0.081 0      +0.009  0         0     3,097        ``release-1.1.rst``
handshake ECO, enables gated        esu_eco2     cone       n/a    n/a    n/a     n/a       n/a   n/a          ``eco-link-handshake.rst``
handshake ECO, fast path kept       esu_eco2     ECO        -0.112 n/a    +0.010  n/a       0     n/a          ``eco-link-handshake.rst``
handshake ECO, patched and routed   esu_eco2     ECO        -0.494 n/a    +0.010  n/a       0     n/a          ``eco-link-handshake.rst``
handshake ECO, repaired (PASS)      esu_eco2     sign-off   +0.078 0      +0.009  0         0     3,098        ``eco-link-handshake.rst``
release 1.2, partition (PASS)       esu_beam     sign-off   +0.068 0      +0.011  0         0     3,809        ``release-1.2.rst``
release 1.2, top 1.0 (PASS)         esu          sign-off   +0.081 0      +0.009  0         0     3,096        ``release-1.2.rst``
release 1.2, ECO 1.1 (PASS)         esu_eco      sign-off   +0.081 0      +0.009  0         0     3,097        ``release-1.2.rst``
release 1.2, ECO 1.2 (PASS)         esu_eco2     sign-off   +0.078 0      +0.009  0         0     3,098        ``release-1.2.rst``
power revision, memory gates        esu_beam2    sign-off   +0.045 0      +0.007  0         0     3,868        ``power-revision.rst``
power revision, command gate        esu_beam2    sign-off   +0.057 0      +0.011  0         0     3,824        ``power-revision.rst``
power revision, inputs at pins      esu_beam2    sign-off   +0.046 0      +0.011  0         0     3,821        ``power-revision.rst``
partitions swapped, inputs long     esu3         ECO        +0.063 n/a    +0.010  n/a       n/a   n/a          ``power-revision.rst``
partitions swapped (PASS)           esu3         sign-off   +0.078 0      +0.009  0         0     3,098        ``power-revision.rst``
release 1.3, partition 1.3 (PASS)   esu_beam2    sign-off   +0.046 0      +0.011  0         0     3,821        ``release-1.3.rst``
release 1.3, top 1.3 (PASS)         esu3         sign-off   +0.078 0      +0.009  0         0     3,098        ``release-1.3.rst``
respin, partition without spares    esu_beam3    sign-off   +0.046 0      +0.011  0         0     3,821        ``release-1.4-respin.rst``
respin, top, link not yet changed   esu4         sign-off   +0.091 0      +0.010  0         0     3,069        ``release-1.4-respin.rst``
respin, top spares in clock lane    esu4         final      +0.056 0      +0.010  0         n/a   n/a          ``release-1.4-respin.rst``
respin, region rule on any overlap  esu4         placement  n/a    n/a    n/a     n/a       n/a   n/a          ``release-1.4-respin.rst``
respin, partition (PASS)            esu_beam3    sign-off   +0.084 0      +0.010  0         0     3,868        ``release-1.4-respin.rst``
respin, top (PASS)                  esu4         sign-off   +0.094 0      +0.008  0         0     3,218        ``release-1.4-respin.rst``
release 1.4, partition 1.4 (PASS)   esu_beam3    sign-off   +0.084 0      +0.010  0         0     3,868        ``release-1.4.rst``
release 1.4, top 1.4 (PASS)         esu4         sign-off   +0.094 0      +0.008  0         0     3,218        ``release-1.4.rst``
grade, partition (PASS)             esu_beam_1g  sign-off   +0.062 0      +0.007  0         0     3,922        ``release-1.5-closure.rst``
grade, top, flow unchanged          esu_1g       slack      -0.004 -0.010 n/a     n/a       n/a   n/a          ``release-1.5-closure.rst``
grade, top, reference clock (PASS)  esu_1g       sign-off   +0.028 0      +0.008  0         0     3,170        ``release-1.5-closure.rst``
release run 1.5, stopped on 1.4 F4  all 1.0-1.4  sign-off   n/a    n/a    n/a     n/a       n/a   n/a          ``release-1.5.rst``
release run 1.5, whole (PASS)       all ten      sign-off   n/a    n/a    n/a     n/a       n/a   n/a          ``release-1.5.rst``
release 1.5, partition (PASS)       esu_beam_1g  sign-off   +0.062 0      +0.007  0         0     3,922        ``release-1.5.rst``
release 1.5, top (PASS)             esu_1g       sign-off   +0.028 0      +0.008  0         0     3,170        ``release-1.5.rst``
metal ECO, taps by net name         esu4_metal   final      -0.082 -0.635 +0.008  n/a       0     n/a          ``release-1.6-eco.rst``
metal ECO, strong taps, M2 to M7    esu4_metal   sign-off   +0.095 0      +0.008  0         0     3,218        ``release-1.6-eco.rst``
metal ECO, strong taps, M2 to M7    esu_1g_metal sign-off   +0.028 0      +0.008  0         0     3,170        ``release-1.6-eco.rst``
metal ECO, M2 to M4, small taps     esu4_metal   sign-off   +0.094 0      +0.008  0         0     3,218        ``release-1.6-eco.rst``
metal ECO, M2 to M4, small taps     esu_1g_metal sign-off   +0.028 0      +0.008  0         0     3,170        ``release-1.6-eco.rst``
release run 1.6, whole (PASS)       all twelve   sign-off   n/a    n/a    n/a     n/a       n/a   n/a          ``release-1.6.rst``
release 1.6, 900 MHz top (PASS)     esu4_metal   sign-off   +0.094 0      +0.008  0         0     3,218        ``release-1.6.rst``
release 1.6, 1.0 GHz top (PASS)     esu_1g_metal sign-off   +0.028 0      +0.008  0         0     3,170        ``release-1.6.rst``
=================================== ============ ========== ====== ====== ======= ========= ===== ============ ==============================

Overflow at the top's global route is the count of over-full edges against
the reduced capacity, all with free tracks; detailed routing closed clean.
Area is the standard-cell area without the SRAMs (the synthesis rows
include them) and, at the top, without the partitions. Top placement figures
rest on the partition's timing views and are estimates until flat timing
with extracted parasitics confirms them. The grid record
(``esu-floorplan-grid.rst``) decided the top's power grid and has no timing
figures.

Function runs
-------------

=========================================== ============================================
run                                         result
=========================================== ============================================
bench on the RTL, 12 runs                   all pass, 21 s; 900.1 MS/s per beam, 40
                                            active targets
coverage, top                               pass (lines and branches at least 90%)
mutants, top                                29 of 30 and 20 of 20 caught, one more of each
                                            proved equivalent by the check itself
mutants, partition                          27 of 30 and 17 of 20 caught
planted fault: no list clearing             six runs fail (false echoes), as required
release 1.4: bench on ``esu4``'s RTL        all 12 pass
release 1.4: mutants, top / partition       96.7% and 100% (control) / 93.3% and 85.0%;
                                            top survivor 24 is release 1.0's top 23
                                            (a lane gate's reset inverted); survivors
                                            but 12 proved on 1.4's RTL, not in one
                                            run (below)
release 1.4: F2 sweep, 1,200 runs           no command lost; release 1.3 loses 2,015 in
                                            672 runs (``doc/verification.rst``)
release 1.4: F4 sweep, 282 runs             no command lost, no opening on a short
                                            ``c_req`` low; release 1.3 loses 15
release 1.4: four-state, 11 orders          pass on ``esu4``'s final netlist; release
                                            1.3's fails the late core and scenario pins
release 1.4: handshake proof                F2 (seven lemmas), F3, F4, safety, rise and
                                            bound 128 proved on 1.4, the review's cases
                                            fail on 1.3 (``doc/verification.rst``)
release 1.4: lockstep ``esu_beam3``         0 mismatches against release 1.0's partition
=========================================== ============================================

Surviving mutants
-----------------

With the slope case in ``delays``, ``signoff run signoff/esu_beam.toml --only
mutants`` catches 28 of 30 and 17 of 20 at the partition (partition 24 is now
caught), and ``signoff run signoff/esu.toml --only mutants`` 29 of 30 and 20
of 20 at the top. The survivors and their answers:

======================= ============================================ =========================================
mutant                  change                                       answer
======================= ============================================ =========================================
partition 24            F0 gains 2^-42 cycle per sample when bit 10  caught by ``delays``
                        of k*d is set, which needs a slope estimate
                        with a set bit at or below bit 10 (GK of 26
                        or more)
partition 98 (control)  a length word that arrives before LOAD_AGE   proved equivalent, ``beam-98``
                        is written into the lanes' length at once
partition 10, top 23    a lane's front gate stays open whenever      proved equivalent, ``top-23`` and
                        reset is released                            ``beam-10`` (in one of two runs)
partition 97 (control)  a lane's front gate stays shut during reset  proved equivalent, ``beam-97``
partition 103 (control) the seed gate stays shut during reset        proved equivalent, ``beam-103``
partition 12            the delay count no longer holds at 2^20      outside the specified chirp lengths
======================= ============================================ =========================================

In ``delays``, GK 28 leaves bit 9 as the lowest set bit of the first chirp's
slope estimate, and each of the four targets of beam 7 on the second chirp
has one echo sample whose table index moves when bit 10 of k*d is lost. The
run fails in those four cycles with the mutant and passes on the RTL.

Mutant 98 only changes where a length word goes that arrives between a chirp
start and LOAD_AGE. The lanes of the chirp before have stopped at STOP_AGE,
one cycle after the start (lane time s' - s - L_SEED in the specification),
and the lanes of the new chirp take the held length at LOAD_AGE, so no active
lane reads the length while the two versions differ.

The clock gate mutants change only registers that are loaded again before
use. Behind a lane's front gate there is no reset: the delay count and
amplitude load at start_load, the accumulator at phase_load, and each history
word by a read of the lane's own slot before the lane reaches it. Behind the
seed gate, ``issuing`` is already low whenever the gate is shut (it ends at
age 30, the gate closes at 31), ``seed_valid`` is cleared at the next start
before start_load reads it, and the multiplier's pipeline is flushed four
issues into the next run. The lane proofs hold for partition inputs whose
bc_start pulses are at least 64 cycles apart, as CHIRP_MIN ensures, because
with bc_start held high a lane stays active without reading the history. For
mutant 103 the same flow proves the lemmas (the issue slot against the age,
the entry timing), but the correspondence gave no result in 40 minutes. The
multiplier's pipeline registers are equal only while a run is issuing, and
that condition has to pass through the 48 by 5 bit products. Mutant 103
would also show from a power-up state with ``issuing`` set at an age of 31
or more, which its reset does not clear; the proofs start from all registers
at zero, as the sign-off's own proofs do, and no bench run chooses its
power-up state. For the same reason the specified reset (four cycles) does
not reach the mutant's registers behind the seed gate, and the two copies
can differ after it: ``seed_valid`` until the next start, the multiplier's
pipeline until slot 4 of the next run, which may come at any later time.
Neither an invariant of the reset nor a bounded run after it can therefore
prove mutant 103; ``beam-103`` proves a relation between the copies
instead.

The proofs are in ``tests/formal``. Both copies are flattened, a register
behind a clock gate loads on the free clock when the gate's ENA or SE is
high, and the SRAMs are cut at their pins, which are compared while the
macro uses them. Lemmas about the original (lanes idle from age 2 to
LOAD_AGE, the timer and delay count after start_load, a fresh history word
whenever a lane is live) are proved one by one and then constrain the signal
correspondence of the two copies. Inside the mutated copy each register that
may differ is read as the original's value under a condition, which carries
the equality through the lanes' arithmetic. Each condition has a helper pair,
the registers of either copy masked by that copy's own condition. The
substitution changes no trace only if the registers of both copies are equal
whenever the original's condition holds.

The cells that load the interpolation step and point, the amplitude products
and their sums are shared. While the original's lane is live, the mutated
copy's word select and interpolation multiplier give the original's result.
The amplitude multipliers do the same at stage 3 of the lane's pipeline and
the product adders at stage 4. Each group has a check that the mutated
copy's cells, as they read the substituted registers, would give the same
value in those cycles. A multiplier or adder passes by equal operands. The
word select passes by an equal result, because the word that it does not
select may be stale. Unlike the shared cells of ``beam-103``, these are not
traced to registers, so the check needs no rule about what each cell reads.

After the signal correspondence, ``prove.py`` proves the outputs equal and
then checks every helper pair and every shared group on the same reduced
network, with ABC ``dprove`` and the same time limit. A pair passes when both
masked values are equal and the registers are also equal under the
original's condition alone. A check that is not decided fails the proof. The
lemmas are folded into the network (ABC ``fold``) before a check takes its
cone, because ``cone`` keeps only the one output and drops the constraints.
The control mutant, the history word gate held open, goes through a lane
proof's lemmas, substitutions and shared cells and must come out not
equivalent.

``make -f tests/formal/formal.mk prove-beam-10 prove-beam-97 prove-top-23
formal-control -j 4`` with FORMAL_SECONDS at 300 gave the results below
(``beam-98`` was run after it). A proof stops at the first check that fails.

============ ============= ========================================= ============================ =======
proof        outputs       checks                                    result                       total
============ ============= ========================================= ============================ =======
``beam-98``  equal, 169 s  5 of 5 pairs equal, 0 s                   equivalent                   213 s
``beam-10``  equal, 480 s  13 of 13 pairs and 3 of 3 groups, 654 s   equivalent                   1202 s
``beam-97``  equal, 487 s  13 of 13 pairs and 3 of 3 groups, 239 s   equivalent                   798 s
``top-23``   equal, 503 s  13 of 13 pairs and 3 of 3 groups, 526 s   equivalent                   1098 s
control      differ, 319 s not checked                               not equivalent, as required  390 s
============ ============= ========================================= ============================ =======

Before the cells were shared, the correspondence reduced the outputs to a
constant, but the checks of pair 5 (the interpolation step and point), pair 9
(the amplitude products) and pair 10 (their sums) stayed undecided after
300 s in all three proofs. Those registers are loaded from multipliers whose
operands are different nets in the two copies, so the solver had to prove two
multipliers equal. The helper checks also ran without the lemmas, which
``cone`` had dropped. With the shared cells, the correspondence reduces the
checks of pairs 5 and 9 to constants in every lane proof. ``dprove`` proves
the other open checks, mostly by PDR. Pair 2 (the phase accumulator) takes
36 to 65 s, pair 8 (sine and cosine) 63 s and the amplitude group up to
185 s. Pair 10 takes 201 s in ``beam-97``, 261 s in ``top-23`` and 337 s in
``beam-10``, so it has the least margin. The time limit of ``dprove`` is not
exact, and that last check ended with a proof. A second run of ``beam-10``
and ``top-23`` proved ``top-23`` again (904 s, pair 10 in 186 s) but left
pair 10 of ``beam-10`` undecided after 407 s, so ``prove-beam-10`` can fail
when it is run again. The reduction varies between lanes and runs. In a run
without the word select shared and without the lemmas, pair 5 of ``top-23``
stayed undecided while the same check was a constant in ``beam-10``.

To show that the checks can fail, ``beam-10`` was run once by hand with the
delay count substituted in every cycle (condition ``1'b1`` in place of
``G.active``). Its outputs still came out equal (582 s), and the check of
helper pair 0 found the two delay counts unequal in frame 1. In the same way,
with the word select and interpolation multiplier shared in every cycle, the
outputs came out equal (450 s) and the check of that group found unequal
values in frame 1.

``make -f tests/formal/formal.mk prove-beam-103`` proves mutant 103 in two
steps on the same two copies, from all registers at zero, with any inputs
and resets of any length. Step 1 proves a relation in every reachable state:
every register behind the seed gate is equal in both copies except
``seed_valid``, which may differ only at age 127 (after a reset, before the
next start), and the multiplier's stages. These are equal from the issue
slot s = 3*issue_index + issue_phase (counted from age 10) at which they
hold the run's own issues: the operand registers from slot 1, but for the
product operand at slot 2, which slot 1 multiplies by 0; the partial
products from slot 2, the sums from slot 3 and the product from slot 4,
where the first product is used. Four lemmas about the original are part of
the relation: an issuing run has slot at most 20 and age at most slot + 10,
so the gate is open while it issues; an entry arrives by age 8 and is ready
by age 9; the multiplier register is 0 at slot 2. While the relation gives a
multiplier or adder of the pipeline equal operands, the mutated copy takes
the original's result. ``prove.py`` checks that each such cell reads only
those registers and the pins, so no trace changes, and the solver need not
prove two multipliers equal. Signal correspondence (ABC ``scorr``) reduces
the relation to a constant. Step 2 reads each register of the mutated copy
that the relation names as the original's value under the relation's
condition, and signal correspondence proves the partition's outputs equal.
This route proves each substituted register equal under its condition as
part of the relation, so it needs no separate helper check. With
FORMAL_SECONDS at 300, ``beam-103`` took 264 s (step 1 43 s, step 2 133 s,
the rest building the copies). Before the results were shared, PDR on the
relation was still undecided at frame 8 after 20 minutes.

``make -f tests/formal/formal.mk formal-control-103`` runs two observable
mutants through the relation of mutant 103, and both must fail. With
``start`` left out of the seed gate's enable, PDR finds a trace that breaks
the relation at frame 263, after the lists have been cleared (142 s). With
the history word gate held open, the relation holds and step 2 finds
outputs that differ (326 s). ``make -f tests/formal/formal.mk
prove-survivors`` runs every proof and control above, those of mutant 103
included.

Mutant 12 needs a lane that is active without a length at a delay count of
2^20, that is 65,536 lane times. A chirp in the specified range has at most
65,535 samples and its length reaches the partition at least 24 cycles before
a lane needs it, so the lane ends at t = 16*len, at most 2^20 - 16. Only a
longer chirp shows it.

Release 1.4's survivors
~~~~~~~~~~~~~~~~~~~~~~~

The mutants check of ``esu_beam3`` leaves partition mutants 10, 12, 97, 98
and 103, and that of ``esu4`` top mutant 24, release 1.0's top 23 (the same
lane gate's reset inverted). ``make -f tests/formal/formal.mk
prove-survivors-1.4`` runs the proofs and controls above on ``esu_beam3``'s
RTL in the copy with the four patches (``--design``, ``--top`` and ``--rtl``
of ``tests/formal/prove.py``), four at a time. Its runs, each with
``FORMAL_SECONDS_14`` as the limit of every check (A beside the release run
at ``f867982``, B beside CI for its first 14 minutes, C with no other job on
the machine):

======================== ====================== ====================== ======================
proof (mutant)           A, 300 s               B, 900 s               C, 1,800 s
======================== ====================== ====================== ======================
``beam-98`` (98)         equivalent, 296 s      equivalent, 230 s      equivalent, 241 s
``beam-10`` (10)         equivalent, 1,351 s    equivalent, 927 s      equivalent, 926 s
``beam-97`` (97)         pair 10 undecided      operand group 0        operand group 0
                                                undecided              undecided
``top-23`` (top 24)      pair 10 undecided      equivalent, 1,005 s    equivalent, 1,220 s
``beam-103`` (103)       equivalent, 403 s      equivalent, 250 s      equivalent, 252 s
control                  not equivalent         not equivalent         not equivalent
``control-103``          relation broken        relation broken        relation broken
``control-103-history``  not equivalent         not equivalent         not equivalent
======================== ====================== ====================== ======================

The controls came out as they must in every run. ``top-23`` and ``beam-97``
were also run on their own, two at a time at 900 s (both equivalent, 1,599
and 1,359 s), and ``beam-97`` once alone at 1,800 s (equivalent, 1,125 s,
every check decided). So every survivor of release 1.4 but mutant 12
(outside the specified chirp lengths, as above) has been proved equivalent
on release 1.4's own RTL, but not all in one run: ``prove-survivors-1.4``
failed in all three runs of the whole target, twice on ``beam-97``, whose
operand group 0 stayed undecided for 1,446 and 2,204 s with three other
proofs beside it. A fourth run (D, at ``7891d85``) ran ``beam-97`` alone
ahead of the other seven, with CI beside it only for its last 15 minutes: its
outputs were equivalent in 516 s, but operand group 0 stayed undecided
(2,576 s), so the target stopped there. Running it alone does not decide it
either, and that schedule was taken back. That target is a listed miss; the
time a check takes varies from run to run with the load and the
correspondence reached.
