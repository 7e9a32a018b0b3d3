# release 1.4: the top respun with the link's reset rules, synthesized and
# laid out anew on release 1.0's floorplan around eight esu_beam3 partitions
include flow/esu/config.mk
INCLUDED_SETTINGS = flow/esu/config.mk
RESULTS_NAME = esu4

# the copy with the four patches, and the top's RTL in it
ECO_SOURCE = $(BUILD)/eco4/src
VERILOG_FILES := $(addprefix $(ECO_SOURCE)/,$(filter-out $(PARTITION_RTL),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json)))

# release 1.0's floorplan, grid and pins, around the new partition
LEVEL_INPUTS = $(PARTITION_VIEW_FILES) flow/esu/macros.tcl flow/esu/pdn.tcl flow/esu/pdn_trim.tcl \
  flow/esu/pdn_west_feed.tcl flow/esu/pins.tcl
export PARTITION_MASTER = esu_beam3

# the partition's views, netlist and parasitics
PARTITION = esu_beam3
PARTITION_DB = $(BUILD)/esu_beam3/3_place.odb
PARTITION_VIEWS = $(abspath $(if $(wildcard $(BUILD)/esu_beam3/views/esu_beam3_ss.lib),$(BUILD)/esu_beam3/views,$(BUILD)/esu4/views))
PARTITION_VIEW_FILES := $(foreach view,ss tt ff,$(PARTITION_VIEWS)/esu_beam3_$(view).lib) $(PARTITION_VIEWS)/esu_beam3.lef
export SLOW_LIB_FILES = $(call library_set,SS) $(PARTITION_VIEWS)/esu_beam3_ss.lib
export FAST_LIB_FILES = $(call library_set,FF) $(PARTITION_VIEWS)/esu_beam3_ff.lib
export TYPICAL_LIB_FILES = $(call library_set,TT) $(PARTITION_VIEWS)/esu_beam3_tt.lib
export ADDITIONAL_LEFS = $(PARTITION_VIEWS)/esu_beam3.lef
export ADDITIONAL_GDS = $(BUILD)/esu_beam3/6_final.gds
export SCAN_PARTITION_MASTER = esu_beam3
export PARTITION_SCAN_FLOPS := $(or $(shell grep -c '^ *SDFH' $(PARTITION_DB:.odb=.v) 2>/dev/null),0)
PARTITION_NETLIST := $(BUILD)/esu_beam3/6_final.v
export SCAN_FLUSH_PARTITIONS = $(PARTITION_NETLIST)
export FLAT_NETLISTS = $(PARTITION_NETLIST)
flat_spef_slow = esu_beam3 $(BUILD)/esu_beam3/views/esu_beam3_ss.spef
flat_spef_fast = esu_beam3 $(BUILD)/esu_beam3/views/esu_beam3_ff.spef

# synthesis reads the partition as a cell of its view: the partition's own
# hand-off views once they exist, else views written here from its placed
# database, whose figures are estimates (CI's early check)
$(BUILD)/esu4/sums/synth.sum: $(PARTITION_VIEW_FILES)

$(abspath $(BUILD)/esu4/views)/esu_beam3_%.lib: $(PARTITION_DB) flow/esu/partition_views.tcl constraints/esu_beam.sdc
	@mkdir -p $(@D) $(LOGS)
	VIEWS_DIR=$(@D) VIEW_NAME=$* PARTITION_DB=$(PARTITION_DB) PARTITION_SDC=constraints/esu_beam.sdc \
	  VIEW_LIB_FILES="$(call library_set,$(partition_corner_$*)) $(foreach macro,$(PARTITION_MACROS),$(LIB_DIR)/$(macro).lib)" \
	  $(RUN_LAYOUT) flow/esu/partition_views.tcl 2>&1 | tee $(LOGS)/partition_view_$*.log

$(abspath $(BUILD)/esu4/views)/esu_beam3.lef: $(abspath $(BUILD)/esu4/views)/esu_beam3_ss.lib

# floorplan check against release 1.0's top settings
FLOORPLAN_CONFIG = flow/esu/config.mk

# four-state reset simulation of the copy's RTL and of the final netlists
export RESET_RTL = $(ECO_SOURCE)/rtl
export RESET_TB = $(ECO_SOURCE)/tb/reset
RESET_SIM_NETLIST = $(PARTITION_NETLIST)

# power by group against release 1.3's top
POWER_BEFORE = esu3
