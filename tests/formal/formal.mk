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

# The link handshake's power-up rule (doc/specification.rst): safety with
# free clocks and the completion bound at the specified clocks proved on
# release 1.2's RTL, the failing case of the design review checked on both;
# release 1.1's RTL must fail the safety proof and the case.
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
	$(HANDSHAKE) --rtl build/eco2/src/rtl --task liveness --clocks specified --bound $(HANDSHAKE_BOUND) \
	  --expect pass --work $(HANDSHAKE_DIR)/release-1.2
