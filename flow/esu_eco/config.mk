# release 1.1: functional ECO of the lock detector on release 1.0's routed top
include flow/esu/config.mk
INCLUDED_SETTINGS = flow/esu/config.mk
RESULTS_NAME = esu_eco

# the patched copy of the sources, and the top's RTL in it
ECO_SOURCE = $(BUILD)/eco/src
ECO_PATCH = eco/lock_rule.patch
VERILOG_FILES := $(addprefix $(ECO_SOURCE)/,$(filter-out $(PARTITION_RTL),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json)))

# start: release 1.0's synthesized netlist and its routed database before fill
export ECO_START_DB = $(BUILD)/esu/5_3_eco.odb
ECO_START_NETLIST = $(BUILD)/esu/1_synth.v
export ECO_CONE_TCL = $(BUILD)/esu_eco/eco_cone.tcl

# Repair after the patch acts only on real misses, so that no cell of the
# release moves or changes for margin alone.
export ECO_SETUP_MARGIN = 0
export ECO_HOLD_MARGIN = 0

# floorplan check: the release's floorplan and settings, the patched layout before fill
FLOORPLAN_CONFIG = flow/esu/config.mk
FLOORPLAN_DEF = $(BUILD)/esu/2_floorplan.def
PLACED_DEF = $(BUILD)/esu_eco/5_3_eco.def
ALL_STAGES = census check-floorplan final gds final-image views handoff final-census

# reset simulation of the patched RTL and of the partition's netlist
export RESET_RTL = $(ECO_SOURCE)/rtl
RESET_SIM_NETLIST = $(PARTITION_NETLIST)
