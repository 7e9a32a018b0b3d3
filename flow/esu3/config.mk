# release 1.3: release 1.2's routed top with the eight partitions swapped to
# the revised partition esu_beam2; the top's own cells and wires are kept
include flow/esu_eco2/config.mk
INCLUDED_SETTINGS = flow/esu/config.mk flow/esu_eco/config.mk flow/esu_eco2/config.mk
RESULTS_NAME = esu3

# the copy with the three patches, and the top's RTL in it
ECO_SOURCE = $(BUILD)/eco3/src
VERILOG_FILES := $(addprefix $(ECO_SOURCE)/,$(filter-out $(PARTITION_RTL),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json)))

# the revised partition's views, netlist and parasitics
PARTITION = esu_beam2
PARTITION_DB = $(BUILD)/esu_beam2/3_place.odb
PARTITION_VIEWS = $(abspath $(BUILD)/esu_beam2/views)
PARTITION_VIEW_FILES := $(foreach view,ss tt ff,$(PARTITION_VIEWS)/esu_beam2_$(view).lib) $(PARTITION_VIEWS)/esu_beam2.lef
export SLOW_LIB_FILES = $(call library_set,SS) $(PARTITION_VIEWS)/esu_beam2_ss.lib
export FAST_LIB_FILES = $(call library_set,FF) $(PARTITION_VIEWS)/esu_beam2_ff.lib
export TYPICAL_LIB_FILES = $(call library_set,TT) $(PARTITION_VIEWS)/esu_beam2_tt.lib
export ADDITIONAL_LEFS = $(PARTITION_VIEWS)/esu_beam2.lef
export ADDITIONAL_GDS = $(BUILD)/esu_beam2/6_final.gds
LEVEL_INPUTS = $(PARTITION_VIEW_FILES)
export SCAN_PARTITION_MASTER = esu_beam2
export PARTITION_SCAN_FLOPS := $(or $(shell grep -c '^ *SDFH' $(PARTITION_DB:.odb=.v) 2>/dev/null),0)
PARTITION_NETLIST := $(BUILD)/esu_beam2/6_final.v
flat_spef_slow = esu_beam2 $(BUILD)/esu_beam2/views/esu_beam2_ss.spef
flat_spef_fast = esu_beam2 $(BUILD)/esu_beam2/views/esu_beam2_ff.spef

# start: release 1.2's routed top before fill, whose partitions change master
# in place; repair then acts only on real misses, and fill follows
ECO_START_DB =
export SWAP_START_DB = $(BUILD)/esu_eco2/5_3_eco.odb
export SWAP_FROM = esu_beam
export SWAP_TO = esu_beam2
PLACED_DEF = $(BUILD)/esu3/5_3_eco.def

# synthesis reads the partition as a cell of its view
$(BUILD)/esu3/sums/synth.sum: $(PARTITION_VIEW_FILES)

# floorplan check: release 1.0's settings on the swapped layout, whose
# partitions are the revised cell
FLOORPLAN_DEF = $(BUILD)/esu3/5_2_route.def

# power by group against release 1.2's top
POWER_BEFORE = esu_eco2
