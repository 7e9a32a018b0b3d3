# release 1.3: the partition revised for power, as the cell esu_beam2, laid
# out from scratch at release 1.0's outline, macro column and pins
include flow/esu_beam/config.mk
INCLUDED_SETTINGS = flow/esu_beam/config.mk
export DESIGN_NAME = esu_beam2
export SDC_FILE = constraints/esu_beam.sdc

# the copy with the three patches, and the partition's RTL in it
ECO_SOURCE = $(BUILD)/eco3/src
VERILOG_FILES := $(addprefix $(ECO_SOURCE)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/esu_beam.json))

# release 1.0's macro column and pins; its grid with the rails beside the
# list banks fed from the straps above
LEVEL_INPUTS = flow/esu_beam/macros.tcl flow/esu_beam/pdn.tcl $(PIN_ABSTRACT)
export PIN_ABSTRACT = handoff/esu_beam/esu_beam.lef
export PDN_TCL = flow/esu_beam2/pdn.tcl

# clock tree: each memory's clock gate hangs higher in the register tree, so
# that gate and buffer bring the memory's clock with the registers'
CTS_SCRIPT = flow/cts_memory_gates.tcl
# Leaf clusters are kept to 45 um: unbounded, the tree came out a level
# deeper than release 1.0's, 34 ps later at SS, which the top's flat setup
# margin into the partitions would have paid for.
export CTS_CLUSTER_DIAMETER = 45
export CTS_MEMORY_GATE_OFFSET = 1.5
export CTS_MEMORY_GATE_TRIES = 8
export SCAN_ENABLE_WIRE = 20

# four-state reset simulation of the copy's RTL and of the partition's netlist
export RESET_RTL = $(ECO_SOURCE)/rtl
export RESET_TB = $(ECO_SOURCE)/tb/reset
RESET_SIM_NETLIST = $(RESULTS_DIR)/6_final.v

# floorplan check: release 1.0's outline, macro column and pin settings
FLOORPLAN_CONFIG = flow/esu_beam/config.mk

# power by group against release 1.0's partition
POWER_BEFORE = esu_beam
