# The link's reset sweeps on release 1.4's copy, which must pass, and on
# release 1.3's, which must fail with lost commands. The copies come from the
# main Makefile's eco3-source and eco4-source, which this file does not run.
export PLATFORM_DIR ?= $(abspath build/kit)
export NUM_CORES ?= 4
LINK_SWEEP_DIR ?= build/link_sweep
ECO3_SOURCE_DIR ?= build/eco3/src
ECO4_SOURCE_DIR ?= build/eco4/src
RUN_LINK_SWEEP = tools/link_sweep_sim.sh

.PHONY: link-sweeps f2-sweep f4-sweep f2-sweep-1.3 f4-sweep-1.3

link-sweeps: f2-sweep f4-sweep f2-sweep-1.3 f4-sweep-1.3

f2-sweep f4-sweep: %-sweep:
	test -f $(ECO4_SOURCE_DIR)/design.json
	$(RUN_LINK_SWEEP) $(LINK_SWEEP_DIR)/release_1_4 $(ECO4_SOURCE_DIR) $*

# a crash or a run cut short prints no count, so it fails here too
f2-sweep-1.3 f4-sweep-1.3: %-sweep-1.3:
	test -f $(ECO3_SOURCE_DIR)/design.json
	! $(RUN_LINK_SWEEP) $(LINK_SWEEP_DIR)/release_1_3 $(ECO3_SOURCE_DIR) $*
	grep -E '^SWEEP LOST [1-9]' $(LINK_SWEEP_DIR)/release_1_3/$*.log
