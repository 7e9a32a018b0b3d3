FORMAL_DIR ?= build/formal
FORMAL_SECONDS ?= 300
SURVIVORS := beam-98 beam-10 beam-97 top-23
PROVE := python3 tests/formal/prove.py --work $(FORMAL_DIR) --seconds $(FORMAL_SECONDS)

.PHONY: prove-survivors formal-control $(addprefix prove-,$(SURVIVORS)) prove-beam-103 formal-control-103

prove-survivors: $(addprefix prove-,$(SURVIVORS)) formal-control prove-beam-103 formal-control-103

$(addprefix prove-,$(SURVIVORS)): prove-%:
	$(PROVE) $*

# an observable mutant through the same flow, which must come out not equivalent
formal-control:
	$(PROVE) control

# mutant 103 through a relation between the two copies, proved first
prove-beam-103:
	$(PROVE) beam-103

# two observable mutants through the relation of mutant 103: start left out of
# the seed gate's enable breaks the relation, the history word gate held open
# the outputs; both must come out not equivalent
formal-control-103:
	$(PROVE) control-103 control-103-history

# The same proofs and controls on release 1.4's partition (esu_beam3, in the
# copy with the four patches), whose mutants check leaves the same survivors:
# the partition's 10, 97, 98 and 103 and the top's 24 (release 1.0's top 23)
# (beside other runs, helper pair 10 of top-23 and beam-97 stayed undecided
# at 300 s, and beam-97's operand group 0 at 900 s; runs/README.rst)
FORMAL_SECONDS_14 ?= 1800
SURVIVORS_14 := beam-98 beam-10 beam-97 top-23 control beam-103 control-103 control-103-history
PROVE_14 := python3 tests/formal/prove.py --work $(FORMAL_DIR)/release-1.4 --seconds $(FORMAL_SECONDS_14) \
  --design build/eco4/src/design.json --top esu_beam3 --rtl build/eco4/src/rtl

.PHONY: prove-survivors-1.4 $(addprefix prove-1.4-,$(SURVIVORS_14))
prove-survivors-1.4:
	$(MAKE) eco4-source
	$(MAKE) -f tests/formal/formal.mk -j4 $(addprefix prove-1.4-,$(SURVIVORS_14))

$(addprefix prove-1.4-,$(SURVIVORS_14)): prove-1.4-%:
	$(PROVE_14) $*

# The link handshake's power-up rule (doc/specification.rst). Safety with
# free clocks; the completion bound at the specified clocks in two parts: the
# state at the later reset pin's rise lies in a stated set (PDR), and from
# every state of that set the link opens within the bound (bounded model
# check over the whole bound). The failing case of the design review is
# checked on both releases; release 1.1's RTL must fail safety and the case.
HANDSHAKE := python3 tests/formal/handshake.py
HANDSHAKE_BOUND := 128
HANDSHAKE_DIR := $(FORMAL_DIR)/handshake

.PHONY: prove-handshake
prove-handshake:
	$(MAKE) eco-source eco2-source
	$(HANDSHAKE) --rtl build/eco/src/rtl --task case --expect fail --work $(HANDSHAKE_DIR)/release-1.1
	$(HANDSHAKE) --rtl build/eco/src/rtl --task safety --expect fail --work $(HANDSHAKE_DIR)/release-1.1
	$(HANDSHAKE) --rtl build/eco2/src/rtl --task case --expect pass --work $(HANDSHAKE_DIR)/release-1.2
	$(HANDSHAKE) --rtl build/eco2/src/rtl --task safety --expect pass --work $(HANDSHAKE_DIR)/release-1.2
	$(HANDSHAKE) --rtl build/eco2/src/rtl --task rise --clocks specified --expect pass --work $(HANDSHAKE_DIR)/release-1.2
	$(HANDSHAKE) --rtl build/eco2/src/rtl --task bound --clocks specified --bound $(HANDSHAKE_BOUND) --expect pass \
	  --work $(HANDSHAKE_DIR)/release-1.2
	$(HANDSHAKE) --rtl build/eco2/src/rtl --task bound --clocks specified --bound 96 --expect fail \
	  --work $(HANDSHAKE_DIR)/release-1.2-bound-96

# Release 1.4's rules for the resets that follow the first handshake (F2 to
# F4 of doc/specification.rst), proved at the specified clocks beside release
# 1.2's rule and bound. Release 1.3's RTL must fail the review's case of each
# rule, and F4's closing time must fail one step inside the harness's own
# latency of 19 steps, which shows that the assertions can fail. Every run has
# a folder of its own and a time limit. F2's lemmas and proof run beside
# the others on a second thread.
HANDSHAKE_CLOSE_STEPS := 24
HANDSHAKE_SHORT_BOUND := 112
HANDSHAKE_SECONDS ?= 900
HANDSHAKE_14 := $(HANDSHAKE) --rtl build/eco4/src/rtl --seconds $(HANDSHAKE_SECONDS)
# PDR's time on F4 follows the machine's load under its anytime schedule:
# 40 s alone, 824 s and more than 900 s beside a release run
HANDSHAKE_F4_SECONDS ?= 2400

.PHONY: prove-handshake-1.4 handshake-1.4-f2 handshake-1.4-checks
prove-handshake-1.4:
	$(MAKE) eco3-source eco4-source
	$(MAKE) -f tests/formal/formal.mk -j2 handshake-1.4-f2 handshake-1.4-checks

# F2 in steps: each lemma is proved in the same harness, assuming only the
# lemmas listed before it, and F2's proof assumes them all
HANDSHAKE_F2_LEMMAS := open closed gray zero quiet synced drained

handshake-1.4-f2:
	for lemma in $(HANDSHAKE_F2_LEMMAS); do \
	  $(HANDSHAKE_14) --task f2-$$lemma --clocks specified --expect pass \
	    --work $(HANDSHAKE_DIR)/release-1.4-f2-$$lemma || exit 1; \
	done
	$(HANDSHAKE_14) --task f2 --clocks specified --expect pass --work $(HANDSHAKE_DIR)/release-1.4-f2

handshake-1.4-checks:
	for task in case-f2 case-f3 case-f4; do \
	  $(HANDSHAKE) --rtl build/eco3/src/rtl --task $$task --clocks specified --expect fail \
	    --work $(HANDSHAKE_DIR)/release-1.3-$$task || exit 1; \
	done
	$(HANDSHAKE_14) --task safety --expect pass --work $(HANDSHAKE_DIR)/release-1.4-safety
	$(HANDSHAKE_14) --task f3 --clocks specified --expect pass --work $(HANDSHAKE_DIR)/release-1.4-f3
	$(HANDSHAKE_14) --task f4 --clocks specified --close-steps $(HANDSHAKE_CLOSE_STEPS) --seconds $(HANDSHAKE_F4_SECONDS) \
	  --expect pass --work $(HANDSHAKE_DIR)/release-1.4-f4
	$(HANDSHAKE_14) --task f4 --clocks specified --close-steps 18 --expect fail --work $(HANDSHAKE_DIR)/release-1.4-f4-close-18
	$(HANDSHAKE_14) --task rise --clocks specified --expect pass --work $(HANDSHAKE_DIR)/release-1.4-rise
	$(HANDSHAKE_14) --task bound --clocks specified --bound $(HANDSHAKE_BOUND) --expect pass --work $(HANDSHAKE_DIR)/release-1.4-bound
	$(HANDSHAKE_14) --task bound --clocks specified --bound $(HANDSHAKE_SHORT_BOUND) --expect fail \
	  --work $(HANDSHAKE_DIR)/release-1.4-bound-$(HANDSHAKE_SHORT_BOUND)

# Release 1.4's rules and release 1.2's rule on the 1.0 GHz grade
# (build/eco5/src), whose link RTL is release 1.4's, with the review's cases
# on release 1.3's copy. At the grade's clocks scen_clk toggles every three
# or four steps, so a scen_clk period lasts three or four core_clk periods
# (3.2 in the grade). The completion bound of 131 cycles leaves out of the
# model the late first stage of the core reset synchronizer (one cycle) and
# the four crossings' path delays (1.0 ns each), so the model must open
# within 126 edges. It is proved at its worst case of 125 edges, and 124
# must fail. F4 is checked against N = 13.6 ns (27.2 steps of 0.5 ns), and
# must fail one step inside the harness's own latency of 23 steps. PDR runs
# without its anytime schedule, under which f4 once passed in 37 s and once
# had no answer in 900 s.
HANDSHAKE_GRADE_BOUND := 125
HANDSHAKE_GRADE_SHORT_BOUND := 124
HANDSHAKE_GRADE_CLOSE_STEPS := 26
HANDSHAKE_15 := $(HANDSHAKE) --rtl build/eco5/src/rtl --clocks grade --no-anytime --seconds $(HANDSHAKE_SECONDS)

.PHONY: prove-handshake-1.5 handshake-1.5-f2 handshake-1.5-checks handshake-1.5-bound handshake-1.5-controls \
  handshake-1.5-free
prove-handshake-1.5:
	$(MAKE) eco-source eco3-source eco5-source
	$(MAKE) -f tests/formal/formal.mk -j4 handshake-1.5-f2 handshake-1.5-checks handshake-1.5-bound \
	  handshake-1.5-controls handshake-1.5-free

# Safety with free clocks, either up to four times the other's rate, which
# holds any ratio from 1/4 to 4 (3.2 in the grade) and every drift between
# them; release 1.1's RTL must fail it, as it fails the three-times model.
handshake-1.5-free:
	$(HANDSHAKE) --rtl build/eco/src/rtl --task safety --clocks free4 --seconds $(HANDSHAKE_SECONDS) --expect fail \
	  --work $(HANDSHAKE_DIR)/release-1.1-free4
	$(HANDSHAKE) --rtl build/eco5/src/rtl --task safety --clocks free4 --no-anytime --seconds $(HANDSHAKE_SECONDS) \
	  --expect pass --work $(HANDSHAKE_DIR)/release-1.5-free4

handshake-1.5-f2:
	for lemma in $(HANDSHAKE_F2_LEMMAS); do \
	  $(HANDSHAKE_15) --task f2-$$lemma --expect pass --work $(HANDSHAKE_DIR)/release-1.5-f2-$$lemma || exit 1; \
	done
	$(HANDSHAKE_15) --task f2 --expect pass --work $(HANDSHAKE_DIR)/release-1.5-f2

handshake-1.5-checks:
	for task in case-f2 case-f3 case-f4; do \
	  $(HANDSHAKE) --rtl build/eco3/src/rtl --task $$task --clocks grade --seconds $(HANDSHAKE_SECONDS) --expect fail \
	    --work $(HANDSHAKE_DIR)/release-1.3-grade-$$task || exit 1; \
	done
	$(HANDSHAKE_15) --task safety --expect pass --work $(HANDSHAKE_DIR)/release-1.5-safety
	$(HANDSHAKE_15) --task f3 --expect pass --work $(HANDSHAKE_DIR)/release-1.5-f3
	$(HANDSHAKE_15) --task f4 --close-steps $(HANDSHAKE_GRADE_CLOSE_STEPS) --expect pass \
	  --work $(HANDSHAKE_DIR)/release-1.5-f4
	$(HANDSHAKE_15) --task rise --expect pass --work $(HANDSHAKE_DIR)/release-1.5-rise

handshake-1.5-bound:
	$(HANDSHAKE_15) --task bound --bound $(HANDSHAKE_GRADE_BOUND) --expect pass --work $(HANDSHAKE_DIR)/release-1.5-bound

handshake-1.5-controls:
	$(HANDSHAKE_15) --task bound --bound $(HANDSHAKE_GRADE_SHORT_BOUND) --expect fail \
	  --work $(HANDSHAKE_DIR)/release-1.5-bound-$(HANDSHAKE_GRADE_SHORT_BOUND)
	$(HANDSHAKE_15) --task f4 --close-steps 22 --expect fail --work $(HANDSHAKE_DIR)/release-1.5-f4-close-22
