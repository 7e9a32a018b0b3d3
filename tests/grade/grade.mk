# Release 1.5, the 1.0 GHz grade: four-state reset simulation at the grade's
# clock and the grade's RTL against release 1.4's. The copies come from the
# main Makefile's eco4-source and eco5-source, which this file does not run.
MACROS = fakeram_256x64 fakeram7_256x32
include flow/kit.mk

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
export NUM_CORES ?= 4
BUILD ?= build
GRADE_DIR ?= $(BUILD)/grade
ECO4_SOURCE_DIR ?= $(BUILD)/eco4/src
ECO5_SOURCE_DIR ?= $(BUILD)/eco5/src
GRADE_CLOCK ?= +period_ns=1.0
RUN_RESET_SIM = tools/reset_sim.sh
RUN_RTL_EQUIVALENCE = tools/rtl_equivalence.sh

.PHONY: grade-checks reset-sim-1g reset-sim-1g-fault reset-sim-netlist-1g reset-sim-netlist-1.4 equivalence-1g \
  equivalence-esu_beam_1g equivalence-esu_1g equivalence-1g-fault

grade-checks: reset-sim-1g reset-sim-1g-fault equivalence-1g equivalence-1g-fault

# reset simulation

# release 1.4's orders, as its level sets them
RESET_ORDERS_14 := $(strip $(shell awk '/^export RESET_ORDERS =/ {sub(/^export RESET_ORDERS =/, ""); on = 1} \
  on {more = sub(/\\$$/, ""); printf "%s ", $$0; on = more}' flow/esu4/config.mk))

# A bench of the copy that lacks the period plusarg would run at 1.111 ns and
# still pass, so each run first looks for it.
define grade_benches
	test -f $(ECO5_SOURCE_DIR)/design.json
	test -n '$(RESET_ORDERS_14)'
	grep -q '"period_ns=%f"' $(ECO5_SOURCE_DIR)/tb/reset/esu_reset_tb.sv
	grep -q '"period_ns=%f"' $(ECO5_SOURCE_DIR)/tb/reset/esu_beam_reset_tb.sv
endef

# work folder, plusargs, the partition's and the top's netlists if any, and
# another folder of RTL if one is given
reset_sim = RESET_RTL=$(or $(5),$(ECO5_SOURCE_DIR)/rtl) RESET_TB=$(ECO5_SOURCE_DIR)/tb/reset RESET_ORDERS='$(RESET_ORDERS_14)' \
  RESET_PLUSARGS='$(2)' $(if $(4),RESET_TOP_NETLIST=$(4)) $(RUN_RESET_SIM) $(1) $(3)

reset-sim-1g:
	$(grade_benches)
	$(call reset_sim,$(GRADE_DIR)/reset_sim,$(GRADE_CLOCK))

# The transmitter with neither clear of scen_tx_last must fail. Release 1.4
# also clears it while the port is closed, so tests/faults/reset_tx_last.patch
# alone leaves it known.
RESET_FAULT_1G := $(GRADE_DIR)/reset_fault

reset-sim-1g-fault:
	$(grade_benches)
	rm -rf $(RESET_FAULT_1G) && mkdir -p $(RESET_FAULT_1G)
	cp -r $(ECO5_SOURCE_DIR)/rtl $(RESET_FAULT_1G)/rtl
	sed -i "/^ *scen_tx_last <= 1'b0;$$/d" $(RESET_FAULT_1G)/rtl/link_transmitter.sv
	test "$$(diff $(ECO5_SOURCE_DIR)/rtl/link_transmitter.sv $(RESET_FAULT_1G)/rtl/link_transmitter.sv | grep -c '^<')" -eq 2
	! $(call reset_sim,$(RESET_FAULT_1G),$(GRADE_CLOCK),,,$(RESET_FAULT_1G)/rtl) > $(RESET_FAULT_1G)/run.log
	grep '^reset .*: FAIL' $(RESET_FAULT_1G)/run.log

TOP_NETLIST_1G ?= $(BUILD)/esu_1g/6_final.v
PARTITION_NETLIST_1G ?= $(BUILD)/esu_beam_1g/6_final.v

reset-sim-netlist-1g:
	$(grade_benches)
	test -f $(TOP_NETLIST_1G) && test -f $(PARTITION_NETLIST_1G)
	$(call reset_sim,$(GRADE_DIR)/reset_sim_netlist,$(GRADE_CLOCK),$(PARTITION_NETLIST_1G),$(TOP_NETLIST_1G))

# The same runs on release 1.4's final netlists at the benches' default
# clock, which must pass as release 1.4's own runs do. The copy's benches
# name the partition esu_beam_1g, so it is renamed in copies of the netlists.
TOP_NETLIST_14 ?= $(BUILD)/esu4/6_final.v
PARTITION_NETLIST_14 ?= $(BUILD)/esu_beam3/6_final.v
RENAMED_14 := $(GRADE_DIR)/netlists_1.4

reset-sim-netlist-1.4:
	$(grade_benches)
	mkdir -p $(RENAMED_14)
	sed 's/\<esu_beam3\>/esu_beam_1g/g' $(PARTITION_NETLIST_14) > $(RENAMED_14)/esu_beam_1g.v
	sed 's/\<esu_beam3\>/esu_beam_1g/g' $(TOP_NETLIST_14) > $(RENAMED_14)/esu.v
	grep -q '^module esu_beam_1g\>' $(RENAMED_14)/esu_beam_1g.v
	test "$$(grep -c '^ *esu_beam_1g ' $(RENAMED_14)/esu.v)" -eq 8
	$(call reset_sim,$(GRADE_DIR)/reset_sim_netlist_1.4,,$(RENAMED_14)/esu_beam_1g.v,$(RENAMED_14)/esu.v)

# equivalence

EQUIVALENCE_1G := $(GRADE_DIR)/equivalence
design_files = python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(1) > $(2)

equivalence-1g: equivalence-esu_beam_1g equivalence-esu_1g

# Lists of each copy's sources, the revised ones taken from another folder of
# RTL where one is given.
define rtl_lists
	mkdir -p $(1)
	$(call design_files,$(2),$(1)/golden.f)
	$(call design_files,$(3),$(1)/revised.f)
	$(if $(4),sed -i 's|^.*/rtl/|$(4)/|' $(1)/revised.f && ! grep -v -q '^$(4)/' $(1)/revised.f)
endef

partition_lists = $(call rtl_lists,$(1),$(ECO4_SOURCE_DIR)/designs/esu_beam3.json,$(ECO5_SOURCE_DIR)/designs/esu_beam_1g.json,$(2))
partition_proof = SDC_FILE=constraints/esu_beam_1g.sdc $(RUN_RTL_EQUIVALENCE) $(1) esu_beam3 $(1)/golden.f esu_beam_1g $(1)/revised.f

# the top keeps the partition as a black box, under the grade's name on both sides
top_lists = $(call rtl_lists,$(1),$(ECO4_SOURCE_DIR)/design.json,$(ECO5_SOURCE_DIR)/design.json,$(2))
top_proof = SDC_FILE=constraints/esu_1g.sdc CLOCK_PORTS='core_clk scen_clk' EQUIVALENCE_BOXES=esu_beam3=esu_beam_1g \
  $(RUN_RTL_EQUIVALENCE) $(1) esu $(1)/golden.f esu $(1)/revised.f

equivalence-esu_beam_1g:
	$(call partition_lists,$(EQUIVALENCE_1G)/esu_beam_1g)
	$(call partition_proof,$(EQUIVALENCE_1G)/esu_beam_1g)

equivalence-esu_1g:
	$(call top_lists,$(EQUIVALENCE_1G)/esu_1g)
	$(call top_proof,$(EQUIVALENCE_1G)/esu_1g)

# A scratch copy of the grade's RTL with one constant changed at each level
# (LEAD of the partition, START_COUNT of the core side's handshake) must fail
# the proof against release 1.4 at both levels, while its own netlist still
# equals it.
FAULT_1G := $(EQUIVALENCE_1G)/fault

equivalence-1g-fault:
	rm -rf $(FAULT_1G) && mkdir -p $(FAULT_1G)
	cp -r $(ECO5_SOURCE_DIR)/rtl $(FAULT_1G)/rtl
	sed -i 's/^  localparam int LEAD = 19;$$/  localparam int LEAD = 20;/' $(FAULT_1G)/rtl/esu_beam.sv
	sed -i "s/^  localparam logic \[6:0\] START_COUNT = 7'd73;$$/  localparam logic [6:0] START_COUNT = 7'd74;/" \
	  $(FAULT_1G)/rtl/link_core_control.sv
	test "$$(diff -r $(ECO5_SOURCE_DIR)/rtl $(FAULT_1G)/rtl | grep -c '^>')" -eq 2
	$(call partition_lists,$(FAULT_1G)/esu_beam_1g,$(abspath $(FAULT_1G))/rtl)
	! $(call partition_proof,$(FAULT_1G)/esu_beam_1g) > $(FAULT_1G)/esu_beam_1g.log
	$(call top_lists,$(FAULT_1G)/esu_1g,$(abspath $(FAULT_1G))/rtl)
	! $(call top_proof,$(FAULT_1G)/esu_1g) > $(FAULT_1G)/esu_1g.log
	for level in esu_beam_1g esu_1g; do \
	  grep '^rtl_equivalence:' $(FAULT_1G)/$$level.log; \
	  grep -q '^rtl_equivalence: golden .*: exit 1$$' $(FAULT_1G)/$$level.log || exit 1; \
	  grep -q '^rtl_equivalence: revised .*: exit 0$$' $(FAULT_1G)/$$level.log || exit 1; \
	done
