# The link's reset sweeps on release 1.4's copy, which must pass, and on
# release 1.3's, which must fail with lost commands. The copies come from the
# main Makefile's eco3-source, eco4-source and eco5-source, which this file
# does not run.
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

# Release 1.5's sweeps at the grade's clock, with its copy's bench, which
# takes the period. F4 checks N of the grade, 4 x 1.0 + 3 x 3.2 = 13.6 ns.
# At 1.0 ns the core_clk falling edges meet scen_clk at phases 0.2 ns apart,
# so the phase search takes a 0.3 ns window, which holds one of them inside
# it for each of the six phases.
ECO5_SOURCE_DIR ?= build/eco5/src
GRADE_PLUSARGS := +period_ns=1.0 +phase_window_ns=0.3
GRADE_KEEP_OPEN := 13.6

.PHONY: link-sweeps-1g f2-sweep-1g f4-sweep-1g f4-sweep-1g-fault

link-sweeps-1g: f2-sweep-1g f4-sweep-1g

f2-sweep-1g f4-sweep-1g: %-sweep-1g:
	test -f $(ECO5_SOURCE_DIR)/design.json
	grep -q '"period_ns=%f"' $(ECO5_SOURCE_DIR)/tb/link_sweep/link_sweep_tb.sv
	grep -q '"phase_window_ns=%f"' $(ECO5_SOURCE_DIR)/tb/link_sweep/link_sweep_tb.sv
	LINK_SWEEP_TB=$(ECO5_SOURCE_DIR)/tb/link_sweep $(RUN_LINK_SWEEP) $(LINK_SWEEP_DIR)/release_1_5 $(ECO5_SOURCE_DIR) $* \
	  $(GRADE_PLUSARGS) +keep_open_ns=$(GRADE_KEEP_OPEN)

# F4 at the grade's clock with a window shorter than the latest opening seen
# (8.8 ns) must fail on ready cycles past it
f4-sweep-1g-fault:
	test -f $(ECO5_SOURCE_DIR)/design.json
	! LINK_SWEEP_TB=$(ECO5_SOURCE_DIR)/tb/link_sweep $(RUN_LINK_SWEEP) $(LINK_SWEEP_DIR)/release_1_5_fault $(ECO5_SOURCE_DIR) f4 \
	  $(GRADE_PLUSARGS) +keep_open_ns=8.0
	grep -E '^SWEEP COUNTS: .*ready cycles past keep_open [1-9]' $(LINK_SWEEP_DIR)/release_1_5_fault/f4.log
