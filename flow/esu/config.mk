export DESIGN_NAME = esu
MACROS =

# partition views: the partition's own hand-off views once they exist, else
# views written here from its placed database, whose figures are estimates
PARTITION_DB ?= $(BUILD)/esu_beam/3_place.odb
PARTITION_VIEWS ?= $(abspath $(if $(wildcard $(BUILD)/esu_beam/views/esu_beam_ss.lib),$(BUILD)/esu_beam/views,$(BUILD)/esu/views))
PARTITION_VIEW_FILES := $(foreach view,ss tt ff,$(PARTITION_VIEWS)/esu_beam_$(view).lib) $(PARTITION_VIEWS)/esu_beam.lef
PARTITION_MACROS := fakeram_256x64 fakeram7_256x32
partition_corner_ss := SS
partition_corner_tt := TT
partition_corner_ff := FF

export SLOW_LIB_FILES = $(call library_set,SS) $(PARTITION_VIEWS)/esu_beam_ss.lib
export FAST_LIB_FILES = $(call library_set,FF) $(PARTITION_VIEWS)/esu_beam_ff.lib
export TYPICAL_LIB_FILES = $(call library_set,TT) $(PARTITION_VIEWS)/esu_beam_tt.lib
export ADDITIONAL_LEFS = $(PARTITION_VIEWS)/esu_beam.lef
export ADDITIONAL_GDS = $(BUILD)/esu_beam/6_final.gds
LEVEL_INPUTS = $(PARTITION_VIEW_FILES)

# synthesis: the partition is a cell of its view, so its RTL stays out
PARTITION_RTL := rtl/esu_beam.sv rtl/target_list.sv rtl/seed_unit.sv rtl/seed_multiplier.sv \
  rtl/history.sv rtl/beam_lane.sv rtl/beam_sum.sv rtl/sram_256x64.sv rtl/sram_256x32.sv
VERILOG_FILES := $(filter-out $(PARTITION_RTL),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json))
export SYNTH_EFFORT = medium

# floorplan: the west region, four columns of partitions with their channels
# and the east strip side by side; the south strip, two rows of partitions
# with the center channel and the north strip stacked
export WEST_REGION_WIDTH = 30.024
export COLUMN_CHANNEL = 4.374
export EAST_STRIP_WIDTH = 8.64
export EAST_CLOCK_LANE = 2.16
export EDGE_STRIP_HEIGHT = 9.72
export CENTER_CHANNEL = 9.99
export DIE_AREA = 0 0 347.49 321.03
export CORE_AREA = 1.08 1.08 346.41 319.95

# partitions: north row R0, south row MX, so that every south edge faces the center channel
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.27
export TAPCELL_DISTANCE = 25

# pins: link, clocks, resets and scan west, reference at the middle of the west edge, beam outputs east
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PIN_WEST_NORTH = scen_clk scen_rst_n scen_rx_* scen_tx_*
export PIN_WEST_MIDDLE = ref_valid ref_i* ref_q*
export PIN_WEST_SOUTH = core_rst_n scan_en scan_in* scan_out*
export PIN_EAST = beam_out*

# power grid: M1 and M2 rails, M9 straps under the bump array, M8 straps over the partitions
export PDN_TCL = flow/esu/pdn.tcl
export POST_PDN_TCL = flow/esu/pdn_trim.tcl flow/esu/pdn_west_feed.tcl
export BUMP_PITCH = 50
export BUMP_PAD = 16
# first VDD bump; VSS bumps lie 25 um away in both directions, and the array is centred on the die
export BUMP_ORIGIN = 11.245 10.515

# scan: the last chain holds the scen_clk flops, the others the core_clk flops
# in bands and the partitions' chains, with lockup latches between the two
export SCAN_CHAINS = 4
export SCAN_CHAIN_CLOCKS = core_clk core_clk core_clk scen_clk
export SCAN_SPLIT = bands
export SCAN_BAND = 10.8
export SCAN_PARTITION_MASTER = esu_beam
export SCAN_PARTITION_CLOCK = core_clk
export SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_R
# both clocks take the shift clock in the flush and the equivalence proof
export CLOCK_PORTS = core_clk scen_clk
export PARTITION_SCAN_FLOPS := $(or $(shell grep -c '^ *SDFH' $(PARTITION_DB:.odb=.v) 2>/dev/null),0)

# placement
export PLACE_DENSITY = 0.55
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# clock tree, in ps and um
# Leaf clusters are kept to 30 um, because the strips and the west region are
# long and narrow, and a leaf net along one of them would be slow.
export CTS_MAX_SKEW = 50
export CTS_MAX_SLEW = 60
export CTS_CLUSTER_DIAMETER = 30

# timing repair, and the largest miss at global route that detailed routing accepts, in ps
export SETUP_SLACK_MARGIN = 15
export HOLD_SLACK_MARGIN = 8
export ROUTE_SLACK_TOLERANCE = 20
# repair on global routes would buffer every net into a partition against crosstalk
export CROSSTALK_REPAIR = 0

# flat timing and the scan flush read the partition's routed netlist, and flat
# timing its parasitics and SRAM views for each corner
PARTITION_NETLIST := $(BUILD)/esu_beam/6_final.v
PARTITION_MACRO_LIB_FILES = $(foreach macro,$(PARTITION_MACROS),$(LIB_DIR)/$(macro).lib)
export SCAN_FLUSH_PARTITIONS = $(PARTITION_NETLIST)
SCAN_FLUSH_LIB_FILES = $(PARTITION_MACRO_LIB_FILES)
export FLAT_NETLISTS = $(PARTITION_NETLIST)
FLAT_MODES = func shift
flat_library_slow = $(call library_set,SS) $(PARTITION_MACRO_LIB_FILES)
flat_library_fast = $(call library_set,FF) $(PARTITION_MACRO_LIB_FILES)
flat_spef_slow = esu_beam $(BUILD)/esu_beam/views/esu_beam_ss.spef
flat_spef_fast = esu_beam $(BUILD)/esu_beam/views/esu_beam_ff.spef

.DEFAULT_GOAL := all

.PHONY: partition-views
partition-views: $(PARTITION_VIEW_FILES)

$(BUILD)/esu/sums/synth.sum: $(PARTITION_VIEW_FILES)

$(abspath $(BUILD)/esu/views)/esu_beam_%.lib: $(PARTITION_DB) flow/esu/partition_views.tcl constraints/esu_beam.sdc
	@mkdir -p $(@D) $(LOGS)
	VIEWS_DIR=$(@D) VIEW_NAME=$* PARTITION_DB=$(PARTITION_DB) PARTITION_SDC=constraints/esu_beam.sdc \
	  VIEW_LIB_FILES="$(call library_set,$(partition_corner_$*)) $(foreach macro,$(PARTITION_MACROS),$(LIB_DIR)/$(macro).lib)" \
	  $(RUN_LAYOUT) flow/esu/partition_views.tcl 2>&1 | tee $(LOGS)/partition_view_$*.log

$(abspath $(BUILD)/esu/views)/esu_beam.lef: $(abspath $(BUILD)/esu/views)/esu_beam_ss.lib
