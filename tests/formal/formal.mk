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
