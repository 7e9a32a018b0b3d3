FORMAL_DIR ?= build/formal
FORMAL_SECONDS ?= 300
SURVIVORS := beam-98 beam-10 beam-97 top-23
PROVE := python3 tests/formal/prove.py --work $(FORMAL_DIR) --seconds $(FORMAL_SECONDS)

.PHONY: prove-survivors formal-control $(addprefix prove-,$(SURVIVORS))

prove-survivors: $(addprefix prove-,$(SURVIVORS)) formal-control

$(addprefix prove-,$(SURVIVORS)): prove-%:
	$(PROVE) $*

# an observable mutant through the same flow, which must come out not equivalent
formal-control:
	$(PROVE) control
