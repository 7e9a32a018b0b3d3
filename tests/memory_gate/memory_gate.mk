# Release 1.3's partition (esu_beam2, with clock gates on its memories) in
# lockstep with release 1.0's, from the same stimulus. The revised sources
# come from the main Makefile's eco3-source, which this file does not run.
export PLATFORM_DIR ?= $(abspath build/kit)
export NUM_CORES ?= 4
MEMORY_GATE_DIR ?= build/memory_gate
ECO3_SOURCE_DIR ?= build/eco3/src
MEMORY_GATE_BENCH := tb/memory_gate/esu_beam2_lockstep_tb.sv
MEMORY_GATE_FAULT := tests/faults/memory_gate_late_enable.patch
RUN_MEMORY_GATE_SIM = tools/memory_gate_sim.sh

design_files = python3 -c 'import json, sys; print("\n".join(sys.argv[2] + "/" + name for name in json.load(open(sys.argv[1]))["files"]))'

.PHONY: lockstep lockstep-fault

# A folder of revised sources, with every module but the revised partition
# renamed so that they elaborate beside release 1.0's of the same names. The
# copy keeps the partition's file list under its old name, and the rename
# fails where that list declares no such partition.
define gated_list
	test -f $(1)/designs/esu_beam.json || { echo "memory_gate: no sources in $(1), run make eco3-source first"; exit 1; }
	rm -rf $(2) && mkdir -p $(2)
	python3 scripts/rename_modules.py --out $(2)/rtl --suffix _gated --keep $(or $(3),esu_beam2) \
	  $$($(design_files) $(1)/designs/esu_beam.json $(1)) $(1)/tb/fakeram_256x64.sv $(1)/tb/fakeram7_256x32.sv \
	  > $(2)/gated.f
endef

$(MEMORY_GATE_DIR)/reference.f: designs/esu_beam.json FORCE
	mkdir -p $(MEMORY_GATE_DIR)
	{ $(design_files) designs/esu_beam.json .; echo tb/fakeram_256x64.sv; echo tb/fakeram7_256x32.sv; } > $@

lockstep: $(MEMORY_GATE_DIR)/reference.f
	$(call gated_list,$(ECO3_SOURCE_DIR),$(MEMORY_GATE_DIR)/revised)
	$(RUN_MEMORY_GATE_SIM) $(MEMORY_GATE_DIR)/revised $(MEMORY_GATE_BENCH) $< $(MEMORY_GATE_DIR)/revised/gated.f
	grep -q '^LOCKSTEP PASS' $(MEMORY_GATE_DIR)/revised/lockstep.log
	! grep -q 'LOCKSTEP FAIL' $(MEMORY_GATE_DIR)/revised/lockstep.log

# the fault patch on a scratch copy must end in LOCKSTEP FAIL, with the
# outputs themselves apart and not only the gate checks
lockstep-fault: $(MEMORY_GATE_DIR)/reference.f
	rm -rf $(MEMORY_GATE_DIR)/fault && mkdir -p $(MEMORY_GATE_DIR)/fault
	test -d $(ECO3_SOURCE_DIR)/rtl
	cp -r $(ECO3_SOURCE_DIR) $(MEMORY_GATE_DIR)/fault/src
	patch -s -d $(MEMORY_GATE_DIR)/fault/src -p1 < $(MEMORY_GATE_FAULT)
	$(call gated_list,$(MEMORY_GATE_DIR)/fault/src,$(MEMORY_GATE_DIR)/fault/revised)
	! $(RUN_MEMORY_GATE_SIM) $(MEMORY_GATE_DIR)/fault/revised $(MEMORY_GATE_BENCH) $< \
	  $(MEMORY_GATE_DIR)/fault/revised/gated.f > $(MEMORY_GATE_DIR)/fault/run.log 2>&1
	grep -m 3 '^LOCKSTEP GATE' $(MEMORY_GATE_DIR)/fault/revised/lockstep.log || true
	grep -m 3 '^LOCKSTEP MISMATCH' $(MEMORY_GATE_DIR)/fault/revised/lockstep.log
	grep -q '^LOCKSTEP FAIL' $(MEMORY_GATE_DIR)/fault/revised/lockstep.log

# Release 1.4's partition is release 1.3's under the cell name esu_beam3; the
# same bench runs it, with the instance's module name changed in a copy.
ECO4_SOURCE_DIR ?= build/eco4/src
.PHONY: lockstep-esu_beam3
lockstep-esu_beam3: $(MEMORY_GATE_DIR)/reference.f
	$(call gated_list,$(ECO4_SOURCE_DIR),$(MEMORY_GATE_DIR)/esu_beam3,esu_beam3)
	sed 's/^  esu_beam2 revised (/  esu_beam3 revised (/' $(MEMORY_GATE_BENCH) > $(MEMORY_GATE_DIR)/esu_beam3/lockstep_tb.sv
	grep -q '^  esu_beam3 revised (' $(MEMORY_GATE_DIR)/esu_beam3/lockstep_tb.sv
	$(RUN_MEMORY_GATE_SIM) $(MEMORY_GATE_DIR)/esu_beam3 $(MEMORY_GATE_DIR)/esu_beam3/lockstep_tb.sv $< $(MEMORY_GATE_DIR)/esu_beam3/gated.f
	grep -q '^LOCKSTEP PASS' $(MEMORY_GATE_DIR)/esu_beam3/lockstep.log
	! grep -q 'LOCKSTEP FAIL' $(MEMORY_GATE_DIR)/esu_beam3/lockstep.log

# Release 1.5's partition is release 1.4's under the cell name esu_beam_1g,
# from the grade's copy (make eco5-source), in the same bench.
ECO5_SOURCE_DIR ?= build/eco5/src
.PHONY: lockstep-esu_beam_1g
lockstep-esu_beam_1g: $(MEMORY_GATE_DIR)/reference.f
	$(call gated_list,$(ECO5_SOURCE_DIR),$(MEMORY_GATE_DIR)/esu_beam_1g,esu_beam_1g)
	sed 's/^  esu_beam2 revised (/  esu_beam_1g revised (/' $(MEMORY_GATE_BENCH) > $(MEMORY_GATE_DIR)/esu_beam_1g/lockstep_tb.sv
	grep -q '^  esu_beam_1g revised (' $(MEMORY_GATE_DIR)/esu_beam_1g/lockstep_tb.sv
	$(RUN_MEMORY_GATE_SIM) $(MEMORY_GATE_DIR)/esu_beam_1g $(MEMORY_GATE_DIR)/esu_beam_1g/lockstep_tb.sv $< \
	  $(MEMORY_GATE_DIR)/esu_beam_1g/gated.f
	grep -q '^LOCKSTEP PASS' $(MEMORY_GATE_DIR)/esu_beam_1g/lockstep.log
	! grep -q 'LOCKSTEP FAIL' $(MEMORY_GATE_DIR)/esu_beam_1g/lockstep.log

.PHONY: FORCE
FORCE:
