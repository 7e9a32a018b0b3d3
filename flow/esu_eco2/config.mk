# release 1.2: functional ECO of the link handshake on release 1.1's routed top
include flow/esu_eco/config.mk
INCLUDED_SETTINGS = flow/esu/config.mk flow/esu_eco/config.mk
RESULTS_NAME = esu_eco2

# the copy with both releases' patches, and the top's RTL in it
ECO_SOURCE = $(BUILD)/eco2/src
VERILOG_FILES := $(addprefix $(ECO_SOURCE)/,$(filter-out $(PARTITION_RTL),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json)))

# start: release 1.1's routed database before fill, and as the old netlist
# that database's own netlist, whose gate names repair has changed in places
export ECO_START_DB = $(BUILD)/esu_eco/5_3_eco.odb
ECO_LAYOUT_NETLIST = $(BUILD)/esu_eco/5_3_eco.v
ECO_START_NETLIST = $(BUILD)/esu_eco2/start_layout.v
export ECO_CONE_TCL = $(BUILD)/esu_eco2/eco_cone.tcl
ECO_NAME_PREFIX = eco2_

PLACED_DEF = $(BUILD)/esu_eco2/5_3_eco.def

# four-state reset simulation: the patched testbench, both resets at their
# minimum lengths falling together, the scenario reset falling 12 core_clk
# cycles later (the core side leaves reset first), and the core reset falling
# 8 cycles later (the scenario side leaves reset first, the resets overlapping)
export RESET_TB = $(ECO_SOURCE)/tb/reset
export RESET_ORDERS = together scen_reset_delay=12 core_reset_delay=8
