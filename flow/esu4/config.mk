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
# the partition's spare flops are on no chain
export PARTITION_SCAN_FLOPS := $(or $(shell grep '^ *SDFH' $(PARTITION_DB:.odb=.v) 2>/dev/null | grep -vc ' spare_'),0)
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
# orders: both pins low from power-up, released together, 1,000 cycles apart
# in either order; the core pin falling 10, 100 and 1,000 core_clk cycles
# after the scenario's; the scenario pin falling 68 core_clk cycles after the
# core's (F1's measured limit); and release 1.2's three orders
export RESET_ORDERS = together core_release_after=0 core_release_after=1000 scen_release_after=0 \
  scen_release_after=1000 core_fall_after=10 core_fall_after=100 core_fall_after=1000 scen_fall_after=68 \
  scen_reset_delay=12 core_reset_delay=8

# power by group against release 1.3's top
POWER_BEFORE = esu3

# spare cells for metal-only ECOs, added once the scan chains are stitched;
# flops take the clock of the nearest working flop, so scen_clk beside the link
PLACE_SCRIPT = flow/place_spares.tcl
export SPARE_CELLS = NAND2xp5_ASAP7_75t_R NOR2xp67_ASAP7_75t_R INVx1_ASAP7_75t_R INVx2_ASAP7_75t_R \
  BUFx2_ASAP7_75t_R AO22x1_ASAP7_75t_R AOI21xp5_ASAP7_75t_R OAI21xp5_ASAP7_75t_R XOR2xp5_ASAP7_75t_R SDFHx1_ASAP7_75t_R
export SPARE_GATE_CELL = ICGx1_ASAP7_75t_R
export SPARE_GATE_EVERY = 4
export SPARE_TIE_LOW = TIELOx1_ASAP7_75t_R
export SPARE_TIE_HIGH = TIEHIx1_ASAP7_75t_R
export SPARE_CLOCKS = core_clk scen_clk
# The strips and the center channel need about 24 groups for the 30 um
# reach. The west region, the core's west edge plus WEST_REGION_WIDTH, holds
# most of the logic and both earlier ECOs, and gets a grid twice as dense, so
# that it holds most of the groups. Together they come to about 2.6%.
export SPARE_PITCH = 50
export SPARE_DENSE_BOX = 0 0 31.104 321.03
export SPARE_DENSE_PITCH = 23
export SPARE_REACH = 30
export SPARE_REACH_MARGIN = 3
export SPARE_SHARE = 2
export SPARE_SHARE_TOLERANCE = 0.75
# Groups in the east strip sit inside the output registers' regions, since
# in the clock lane beside them they pushed the leaf buffers out and the
# output registers came 64 ps late at SS, past the port skew bound.
export SPARE_REGIONS = output_*
