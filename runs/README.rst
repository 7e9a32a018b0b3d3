Runs
====

Each row is a run that decided something, with the stage it reached. Setup
and hold are the worst slack at SS (setup) and over every corner and mode
(hold), in ns; layout figures before routing use ideal clocks. A record
named in the last column gives the cause and the fix.

=================================== ========= ========== ====== ====== ======= ========= ===== ============ ==============================
run                                 level     stage      WNS    TNS    hold    overflow  DRC   area um2     record
=================================== ========= ========== ====== ====== ======= ========= ===== ============ ==============================
first synthesis, TARGETS = 4        esu_beam  synthesis  n/a    n/a    n/a     n/a       n/a   4,508        ``targets_sizing.rst``
synthesis, TARGETS = 3 and 5        esu_beam  synthesis  n/a    n/a    n/a     n/a       n/a   3,984/5,025  ``targets_sizing.rst``
placement, TARGETS = 4              esu_beam  placement  +0.045 0      +0.022  n/a       n/a   4,508        this table
route A, first grid                 esu_beam  sign-off   +0.104 0      +0.011  0         0     3,809        ``esu_beam-route.rst``
route B, SRAM macro grid            esu_beam  sign-off   +0.063 0      +0.001  0         0     3,809        ``esu_beam-route.rst``
route C, shift hold repaired        esu_beam  sign-off   +0.068 0      +0.011  0         0     3,809        ``esu_beam-route.rst``
placement, scan ports on core_clk   esu       placement  -0.658 -1.303 n/a     n/a       n/a   n/a          ``esu-place-scan-ports.rst``
placement, region groups lost       esu       placement  +0.087 0      n/a     n/a       n/a   n/a          ``esu-place-regions.rst``
placement, partition's views        esu       placement  +0.077 0      +0.026  n/a       n/a   3,028        ``esu-place-final-views.rst``
top clock tree, output lane         esu       clock tree n/a    n/a    n/a     n/a       n/a   n/a          ``esu-cts-output-lane.rst``
global route, crosstalk repair off  esu       global rt  +0.052 0      +0.009  33        n/a   n/a          ``esu-grt-crosstalk.rst``
detailed route, stacks trimmed      esu       route      n/a    n/a    n/a     0         0     n/a          ``esu-route-v8.rst``
whole sign-off, run 1               esu       sign-off   +0.082 0      +0.010  0         0     3,096        ``esu-signoff-flat.rst``
whole sign-off, run 2, west feed    esu       sign-off   +0.081 0      +0.009  0         0     3,096        ``esu-grid-west-feed.rst``
final, partition (PASS)             esu_beam  sign-off   +0.068 0      +0.011  0         0     3,809        ``signoff-final.rst``
final, top (PASS)                   esu       sign-off   +0.081 0      +0.009  0         0     3,096        ``signoff-final.rst``
ECO, hold margin 15 ps              esu_beam  ECO        +0.058 0      +0.016  n/a       0     n/a          ``eco-stage.rst``
ECO, setup margin 90 ps             esu       ECO        +0.102 0      +0.010  n/a       0     n/a          ``eco-stage.rst``
release 1.0, partition (PASS)       esu_beam  sign-off   +0.068 0      +0.011  0         0     3,809        ``release-1.0.rst``
release 1.0, top (PASS)             esu       sign-off   +0.081 0      +0.009  0         0     3,096        ``release-1.0.rst``
lock rule ECO, patched and routed   esu_eco   ECO        -0.130 n/a    +0.010  n/a       0     n/a          ``eco-lock-rule.rst``
lock rule ECO, repaired (PASS)      esu_eco   sign-off   +0.081 0      +0.009  0         0     3,097        ``eco-lock-rule.rst``
release 1.1, partition (PASS)       esu_beam  sign-off   +0.068 0      +0.011  0         0     3,809        ``release-1.1.rst``
release 1.1, top 1.0 (PASS)         esu       sign-off   +0.081 0      +0.009  0         0     3,096        ``release-1.1.rst``
release 1.1, ECO (PASS)             esu_eco   sign-off   +0.081 0      +0.009  0         0     3,097        ``release-1.1.rst``
=================================== ========= ========== ====== ====== ======= ========= ===== ============ ==============================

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
                                            proved equivalent
mutants, partition                          27 of 30 and 17 of 20 caught
planted fault: no list clearing             six runs fail (false echoes), as required
=========================================== ============================================

Surviving mutants
-----------------

With the slope case in ``delays``, ``signoff run signoff/esu_beam.toml --only
mutants`` catches 28 of 30 and 17 of 20 at the partition (partition 24 is now
caught), and ``signoff run signoff/esu.toml --only mutants`` 29 of 30 and 20
of 20 at the top, with one more of each proved equivalent as before. The
survivors and their answers:

======================= ============================================ =========================================
mutant                  change                                       answer
======================= ============================================ =========================================
partition 24            F0 gains 2^-42 cycle per sample when bit 10  caught by ``delays``
                        of k*d is set, which needs a slope estimate
                        with a set bit at or below bit 10 (GK of 26
                        or more)
partition 98 (control)  a length word that arrives before LOAD_AGE   proved equivalent, ``beam-98``
                        is written into the lanes' length at once
partition 10, top 23    a lane's front gate stays open whenever      proved equivalent, ``beam-10`` and
                        reset is released                            ``top-23``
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
may differ is read as the original's value under the condition that its
helper pair proves equal, which carries the equality through the lanes'
arithmetic. The control mutant, the history word gate held
open, goes through a lane proof's lemmas and substitutions and must come out
not equivalent. ``make -f tests/formal/formal.mk prove-survivors -j 5``, on
the sources committed with this text (after the release run), took 642 s: ``beam-98`` 260 s, ``beam-10`` 642 s, ``beam-97`` 595 s, ``top-23``
626 s and the control 491 s.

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
``make -f tests/formal/formal.mk prove-beam-103 formal-control-103 -j 2
FORMAL_SECONDS=1200``, on the sources of this text, took 529 s: ``beam-103``
312 s (step 1 50 s, step 2 161 s, the rest building the copies). Before the
results were shared, PDR on the relation was still undecided at frame 8
after 20 minutes.

``make -f tests/formal/formal.mk formal-control-103`` runs two observable
mutants through the relation of mutant 103, and both must fail. With
``start`` left out of the seed gate's enable, PDR finds a trace that breaks
the relation at frame 263, after the lists have been cleared (149 s). With
the history word gate held open, the relation holds and step 2 finds
outputs that differ (380 s).

Mutant 12 needs a lane that is active without a length at a delay count of
2^20, that is 65,536 lane times. A chirp in the specified range has at most
65,535 samples and its length reaches the partition at least 24 cycles before
a lane needs it, so the lane ends at t = 16*len, at most 2^20 - 16. Only a
longer chirp shows it.
