# Release 1.6, TRACKER status bit 4 (LOCK_LOST): the tests of
# tests/lock_lost/ on each grade's RTL copy, on release 1.5's RTL, where each
# must fail on the bit, and on gate netlists. The copies come from the main
# Makefile's eco5-source, eco6-source and eco7-source (each release 1.6 copy
# with eco/lock_lost.patch and eco/lock_lost_model.patch), which this file
# does not run. The cases are written with the copy's model, 900 MHz ones with
# release 1.4's copy and 1.0 GHz ones with release 1.5's.
export PLATFORM_DIR ?= $(abspath build/kit)
export NUM_CORES ?= 4
SHELL := bash
.SHELLFLAGS := -eo pipefail -c
BUILD ?= build
LOCK_LOST_DIR ?= $(BUILD)/lock_lost
ECO5_SOURCE_DIR ?= $(BUILD)/eco5/src
ECO6_SOURCE_DIR ?= $(BUILD)/eco6/src
ECO7_SOURCE_DIR ?= $(BUILD)/eco7/src
PERIOD_14 := 1.111
PERIOD_1G := 1.0
RUN_LOCK_LOST = tools/lock_lost_sim.sh

# top netlists of release 1.6 (the metal-only ECOs) around the partitions,
# which the ECO leaves as they are
LOCK_LOST_NETLIST ?= $(BUILD)/esu4_metal/6_final.v
LOCK_LOST_PARTITION ?= $(BUILD)/esu_beam3/6_final.v
LOCK_LOST_NETLIST_1G ?= $(BUILD)/esu_1g_metal/6_final.v
LOCK_LOST_PARTITION_1G ?= $(BUILD)/esu_beam_1g/6_final.v
# release 1.4's and 1.5's netlists, on which the tests must fail
RELEASE_NETLIST_14 ?= $(BUILD)/esu4/6_final.v
RELEASE_NETLIST_15 ?= $(BUILD)/esu_1g/6_final.v

# every test: the directed bench and the model's cases (tests/lock_lost/runs.py)
LOCK_LOST_TESTS := coincide lock_lost_mid_chirp lock_lost_back_to_back lock_lost_reset lock_lost_no_reset \
  lock_lost_first_lock lock_lost_chirp_end
CASES_14 := $(LOCK_LOST_DIR)/cases_1.4
CASES_1G := $(LOCK_LOST_DIR)/cases_1g

.PHONY: lock-lost-checks lock-lost-cases-1.4 lock-lost-cases-1g lock-lost-1.4 lock-lost-1g lock-lost-fail-1.5 \
  lock-lost-bench-1.4 lock-lost-bench-1g lock-lost-model-1.4 lock-lost-model-1g lock-lost-netlist-1.4 \
  lock-lost-netlist-1g lock-lost-netlist-fail-1.4 lock-lost-netlist-fail-1.5

lock-lost-checks: lock-lost-1.4 lock-lost-1g lock-lost-fail-1.5

# a copy with the RTL and the model of release 1.6, or one without either
define patched_copy
	grep -q 'lock_lost_event' $(1)/rtl/command_executor.sv
	grep -q 'lock_losses' $(1)/model/esu_model.py
endef

define release_copy
	! grep -q 'lock_lost' $(1)/rtl/command_executor.sv
endef

# cases with a copy's model
lock-lost-cases-1.4:
	$(call patched_copy,$(ECO6_SOURCE_DIR))
	rm -rf $(CASES_14)
	PYTHONPATH=$(abspath $(ECO6_SOURCE_DIR)) PYTHONDONTWRITEBYTECODE=1 python3 tests/lock_lost/cases.py $(CASES_14)

lock-lost-cases-1g:
	$(call patched_copy,$(ECO7_SOURCE_DIR))
	rm -rf $(CASES_1G)
	PYTHONPATH=$(abspath $(ECO7_SOURCE_DIR)) PYTHONDONTWRITEBYTECODE=1 python3 tests/lock_lost/cases.py $(CASES_1G)

# every test passes, each with its result line
define expect_passes
	test "$$(grep -c -E '^lock_lost [a-z0-9_]+: PASS$$' $(1))" -eq $(words $(LOCK_LOST_TESTS))
endef

lock-lost-1.4: lock-lost-cases-1.4
	LOCK_LOST_TESTS='$(LOCK_LOST_TESTS)' $(RUN_LOCK_LOST) $(LOCK_LOST_DIR)/rtl_1.4 $(ECO6_SOURCE_DIR) $(CASES_14) \
	  $(PERIOD_14) | tee $(LOCK_LOST_DIR)/rtl_1.4.log
	$(call expect_passes,$(LOCK_LOST_DIR)/rtl_1.4.log)

lock-lost-1g: lock-lost-cases-1g
	LOCK_LOST_TESTS='$(LOCK_LOST_TESTS)' $(RUN_LOCK_LOST) $(LOCK_LOST_DIR)/rtl_1g $(ECO7_SOURCE_DIR) $(CASES_1G) \
	  $(PERIOD_1G) | tee $(LOCK_LOST_DIR)/rtl_1g.log
	$(call expect_passes,$(LOCK_LOST_DIR)/rtl_1g.log)

# Every test fails, and on the bit: a model case first on a response word
# whose expected value has bit 4 set where the design's has it clear, the
# directed bench on a TRACKER read of 0 where 1 was due, also in a run whose
# loss of lock fell in the cycle of the clear. A crash or a missing result
# line is none of these, so it fails here too.
BIT4_FAILURE := ^lock_lost lock_lost_[a-z_]+: FAIL: ERROR: response word [0-9]+ mismatch: expected [0-9a-f]{6}[13579bdf][0-9a-f] last 1, got [0-9a-f]{6}[02468ace][0-9a-f] last 1
COINCIDE_FAILURE := ^lock_lost coincide: FAIL: ERROR: offset -?[0-9]+: LOCK_LOST read 0, expected 1
define expect_failures
	test "$$(grep -c -E '^lock_lost [a-z_]+: FAIL: ' $(1)/run.log)" -eq $(words $(LOCK_LOST_TESTS))
	! grep -E '^lock_lost [a-z_]+: ' $(1)/run.log | grep -v -E '$(BIT4_FAILURE)|$(COINCIDE_FAILURE)'
	grep -E '^ERROR: offset -?[0-9]+: LOCK_LOST read 0, expected 1 .*E - D = 0\)' $(1)/coincide.log
endef

lock-lost-fail-1.5: lock-lost-cases-1g
	test -f $(ECO5_SOURCE_DIR)/design.json
	$(call release_copy,$(ECO5_SOURCE_DIR))
	! LOCK_LOST_TESTS='$(LOCK_LOST_TESTS)' $(RUN_LOCK_LOST) $(LOCK_LOST_DIR)/rtl_1.5 $(ECO5_SOURCE_DIR) $(CASES_1G) \
	  $(PERIOD_1G) > $(LOCK_LOST_DIR)/rtl_1.5.log
	mv $(LOCK_LOST_DIR)/rtl_1.5.log $(LOCK_LOST_DIR)/rtl_1.5/run.log
	cat $(LOCK_LOST_DIR)/rtl_1.5/run.log
	$(call expect_failures,$(LOCK_LOST_DIR)/rtl_1.5)

# the copy's own bench runs (tb/esu_tb.sv on its tests/cases), which the
# model's patch must keep passing, and the model's unit tests in the copy
lock-lost-bench-1.4:
	$(call patched_copy,$(ECO6_SOURCE_DIR))
	mkdir -p $(LOCK_LOST_DIR)
	$(RUN_LOCK_LOST) $(LOCK_LOST_DIR)/bench_1.4 $(ECO6_SOURCE_DIR) bench $(PERIOD_14) | tee $(LOCK_LOST_DIR)/bench_1.4.log
	test "$$(grep -c -E '^lock_lost [a-z0-9_]+: PASS$$' $(LOCK_LOST_DIR)/bench_1.4.log)" -eq 12

lock-lost-bench-1g:
	$(call patched_copy,$(ECO7_SOURCE_DIR))
	mkdir -p $(LOCK_LOST_DIR)
	$(RUN_LOCK_LOST) $(LOCK_LOST_DIR)/bench_1g $(ECO7_SOURCE_DIR) bench $(PERIOD_1G) | tee $(LOCK_LOST_DIR)/bench_1g.log
	test "$$(grep -c -E '^lock_lost [a-z0-9_]+: PASS$$' $(LOCK_LOST_DIR)/bench_1g.log)" -eq 12

lock-lost-model-1.4 lock-lost-model-1g: lock-lost-model-%:
	$(call patched_copy,$(if $(filter 1.4,$*),$(ECO6_SOURCE_DIR),$(ECO7_SOURCE_DIR)))
	cd $(if $(filter 1.4,$*),$(ECO6_SOURCE_DIR),$(ECO7_SOURCE_DIR)) && OMP_NUM_THREADS=1 PYTHONDONTWRITEBYTECODE=1 \
	  python3 -m unittest model.test_esu_model

# gate netlists: release 1.6's must pass, release 1.4's and 1.5's must fail
# on the bit. The copy gives the locked bench and the package it reads.
lock-lost-netlist-1.4: lock-lost-cases-1.4
	test -f $(LOCK_LOST_NETLIST) && test -f $(LOCK_LOST_PARTITION)
	LOCK_LOST_TESTS='$(LOCK_LOST_TESTS)' $(RUN_LOCK_LOST) $(LOCK_LOST_DIR)/netlist_1.4 $(ECO6_SOURCE_DIR) $(CASES_14) \
	  $(PERIOD_14) $(LOCK_LOST_NETLIST) $(LOCK_LOST_PARTITION) | tee $(LOCK_LOST_DIR)/netlist_1.4.log
	$(call expect_passes,$(LOCK_LOST_DIR)/netlist_1.4.log)

lock-lost-netlist-1g: lock-lost-cases-1g
	test -f $(LOCK_LOST_NETLIST_1G) && test -f $(LOCK_LOST_PARTITION_1G)
	LOCK_LOST_TESTS='$(LOCK_LOST_TESTS)' $(RUN_LOCK_LOST) $(LOCK_LOST_DIR)/netlist_1g $(ECO7_SOURCE_DIR) $(CASES_1G) \
	  $(PERIOD_1G) $(LOCK_LOST_NETLIST_1G) $(LOCK_LOST_PARTITION_1G) | tee $(LOCK_LOST_DIR)/netlist_1g.log
	$(call expect_passes,$(LOCK_LOST_DIR)/netlist_1g.log)

lock-lost-netlist-fail-1.4: lock-lost-cases-1.4
	test -f $(RELEASE_NETLIST_14) && test -f $(LOCK_LOST_PARTITION)
	! LOCK_LOST_TESTS='$(LOCK_LOST_TESTS)' $(RUN_LOCK_LOST) $(LOCK_LOST_DIR)/netlist_release_1.4 $(ECO6_SOURCE_DIR) \
	  $(CASES_14) $(PERIOD_14) $(RELEASE_NETLIST_14) $(LOCK_LOST_PARTITION) > $(LOCK_LOST_DIR)/netlist_release_1.4.log
	mv $(LOCK_LOST_DIR)/netlist_release_1.4.log $(LOCK_LOST_DIR)/netlist_release_1.4/run.log
	cat $(LOCK_LOST_DIR)/netlist_release_1.4/run.log
	$(call expect_failures,$(LOCK_LOST_DIR)/netlist_release_1.4)

lock-lost-netlist-fail-1.5: lock-lost-cases-1g
	test -f $(RELEASE_NETLIST_15) && test -f $(LOCK_LOST_PARTITION_1G)
	! LOCK_LOST_TESTS='$(LOCK_LOST_TESTS)' $(RUN_LOCK_LOST) $(LOCK_LOST_DIR)/netlist_release_1.5 $(ECO7_SOURCE_DIR) \
	  $(CASES_1G) $(PERIOD_1G) $(RELEASE_NETLIST_15) $(LOCK_LOST_PARTITION_1G) > $(LOCK_LOST_DIR)/netlist_release_1.5.log
	mv $(LOCK_LOST_DIR)/netlist_release_1.5.log $(LOCK_LOST_DIR)/netlist_release_1.5/run.log
	cat $(LOCK_LOST_DIR)/netlist_release_1.5/run.log
	$(call expect_failures,$(LOCK_LOST_DIR)/netlist_release_1.5)
