# release 1.5: release 1.4's top with core_clk at 1.0 ns, synthesized and laid
# out anew on release 1.0's floorplan around eight esu_beam_1g partitions
include flow/esu4/config.mk
INCLUDED_SETTINGS = flow/esu/config.mk flow/esu4/config.mk
RESULTS_NAME = esu_1g
export SDC_FILE = constraints/esu_1g.sdc

# the grade's copy, and the top's RTL in it
ECO_SOURCE = $(BUILD)/eco5/src
VERILOG_FILES := $(addprefix $(ECO_SOURCE)/,$(filter-out $(PARTITION_RTL),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json)))

# release 1.0's floorplan, grid and pins, around the grade's partition
export PARTITION_MASTER = esu_beam_1g
PARTITION = esu_beam_1g
PARTITION_DB = $(BUILD)/esu_beam_1g/3_place.odb
PARTITION_VIEWS = $(abspath $(if $(wildcard $(BUILD)/esu_beam_1g/views/esu_beam_1g_ss.lib),$(BUILD)/esu_beam_1g/views,$(BUILD)/esu_1g/views))
PARTITION_VIEW_FILES := $(foreach view,ss tt ff,$(PARTITION_VIEWS)/esu_beam_1g_$(view).lib) $(PARTITION_VIEWS)/esu_beam_1g.lef
LEVEL_INPUTS = $(PARTITION_VIEW_FILES) flow/esu/macros.tcl flow/esu/pdn.tcl flow/esu/pdn_trim.tcl \
  flow/esu/pdn_west_feed.tcl flow/esu/pins.tcl
export SLOW_LIB_FILES = $(call library_set,SS) $(PARTITION_VIEWS)/esu_beam_1g_ss.lib
export FAST_LIB_FILES = $(call library_set,FF) $(PARTITION_VIEWS)/esu_beam_1g_ff.lib
export TYPICAL_LIB_FILES = $(call library_set,TT) $(PARTITION_VIEWS)/esu_beam_1g_tt.lib
export ADDITIONAL_LEFS = $(PARTITION_VIEWS)/esu_beam_1g.lef
export ADDITIONAL_GDS = $(BUILD)/esu_beam_1g/6_final.gds
export SCAN_PARTITION_MASTER = esu_beam_1g
export PARTITION_SCAN_FLOPS := $(or $(shell grep '^ *SDFH' $(PARTITION_DB:.odb=.v) 2>/dev/null | grep -vc ' spare_'),0)
PARTITION_NETLIST := $(BUILD)/esu_beam_1g/6_final.v
export SCAN_FLUSH_PARTITIONS = $(PARTITION_NETLIST)
export FLAT_NETLISTS = $(PARTITION_NETLIST)
flat_spef_slow = esu_beam_1g $(BUILD)/esu_beam_1g/views/esu_beam_1g_ss.spef
flat_spef_fast = esu_beam_1g $(BUILD)/esu_beam_1g/views/esu_beam_1g_ff.spef
RESET_SIM_NETLIST = $(PARTITION_NETLIST)

# synthesis reads the partition as a cell of its view: the partition's own
# hand-off views once they exist, else views written here from its placed
# database, whose figures are estimates (CI's early check)
$(BUILD)/esu_1g/sums/synth.sum: $(PARTITION_VIEW_FILES)

$(abspath $(BUILD)/esu_1g/views)/esu_beam_1g_%.lib: $(PARTITION_DB) flow/esu/partition_views.tcl constraints/esu_beam_1g.sdc
	@mkdir -p $(@D) $(LOGS)
	VIEWS_DIR=$(@D) VIEW_NAME=$* PARTITION_DB=$(PARTITION_DB) PARTITION_SDC=constraints/esu_beam_1g.sdc \
	  VIEW_LIB_FILES="$(call library_set,$(partition_corner_$*)) $(foreach macro,$(PARTITION_MACROS),$(LIB_DIR)/$(macro).lib)" \
	  $(RUN_LAYOUT) flow/esu/partition_views.tcl 2>&1 | tee $(LOGS)/partition_view_$*.log

$(abspath $(BUILD)/esu_1g/views)/esu_beam_1g.lef: $(abspath $(BUILD)/esu_1g/views)/esu_beam_1g_ss.lib

# power by group against release 1.4's top
POWER_BEFORE = esu4

# clock tree: the reference capture registers on a buffer of their own, one
# tree level above their leaf
export POST_TREE_TCL = flow/esu_1g/reference_clock.tcl
export REFERENCE_CAPTURE = ^u_tracker\.u_ref_capture\.sample_(valid|i|q)\M
export REFERENCE_CLOCK_LEVELS = 2
export REFERENCE_CLOCK_BUF = BUFx8_ASAP7_75t_L

# four-state reset simulation at the grade's clock
export RESET_PLUSARGS = +period_ns=1.0
