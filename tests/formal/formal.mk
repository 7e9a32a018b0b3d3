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
