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

The final runs left these survivors, each read against the RTL:

* Clock gate ``~rst_n`` inverted or stuck (partition 10, 97 and 103, top 23):
  the gate then fails to open during reset. No register behind a lane's or
  the seed multiplier's gate has a reset, the lane's ``active`` flag that
  mutes its output is on the free clock, and every gated register is loaded
  again before its next use, so no output can change.
* Partition 12, ``delay_count[20]`` stuck in the count's hold: the hold acts
  only after 65,536 lane times without a length word, which needs a chirp
  longer than the specification's range of 65,535 samples.
* Partition 24, bit 10 of the seed multiplier's product in the F0 operand:
  an error of 2^-42 cycle per sample, which moves a table index only a few
  times even over a 65,535-sample chirp, and only for slopes whose low bits
  the tracker does not produce at the reset gains.
* Partition 98 (control), the length word's age condition stuck at 1: not
  yet explained by a test; the control draw passes with 17 of 20.
