SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

LEVEL ?= esu_beam
NUM_CORES ?= 8
BUILD ?= build

include tools/tools.mk
include flow/kit.mk
include flow/$(LEVEL)/config.mk

export NUM_CORES
export DESIGN_CONFIG_DIR := flow/$(LEVEL)
export SDC_FILE ?= constraints/$(DESIGN_NAME).sdc
export RESULTS_DIR := $(BUILD)/$(or $(RESULTS_NAME),$(DESIGN_NAME))
export MODE := func
LOGS := $(RESULTS_DIR)/logs
SUMS := $(RESULTS_DIR)/sums
KIT_SUM := build/flow/kit.sum

# RTL files from the design description, else every file of rtl/ with the package first
DESIGN_JSON := designs/$(DESIGN_NAME).json
ifeq ($(origin VERILOG_FILES),undefined)
VERILOG_FILES := $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)),rtl/esu_pkg.sv $(filter-out rtl/esu_pkg.sv,$(sort $(wildcard rtl/*.sv))))
endif
export VERILOG_FILES

# A stage reruns only when the checksum of its inputs changes. The sum file is
# rewritten only then, so its time stamp follows the contents.
define checksum
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FLOW_SETTINGS := flow/kit.mk flow/$(LEVEL)/config.mk tools/tools.mk $(INCLUDED_SETTINGS)
LAYOUT_SCRIPTS := flow/read_liberty.tcl $(wildcard flow/$(LEVEL)/*.tcl)
CORNER_SCRIPTS := flow/read_corners.tcl $(wildcard flow/$(LEVEL)/*.tcl)

# settings a level's config.mk may leave out
export CORNERS ?= slow fast
export POST_PDN_TCL ?=
export CTS_WIRE_LAYER ?= M5
export CTS_MAX_SKEW ?= 30
export CTS_MAX_SLEW ?= 60
export CTS_CLUSTER_DIAMETER ?=
export CTS_REGISTER_TREE_MACROS ?=
export CTS_MEMORY_BUF_OFFSET ?= 3.0
export POST_TREE_TCL ?=
# the clock tree step; a level whose memories have clock gates names its own
CTS_SCRIPT ?= flow/cts.tcl
# the placement step; a level with spare cells names its own
PLACE_SCRIPT ?= flow/place.tcl
export SETUP_SLACK_MARGIN ?= 0
export HOLD_SLACK_MARGIN ?= 0
export CROSSTALK_REPAIR ?= 1
export ROUTING_LAYER_ADJUSTMENT ?= 0.25
export ROUTE_SLACK_TOLERANCE ?= 0
export DETAILED_ROUTE_END_ITERATION ?= 64

.PHONY: all kit synth floorplan place cts grt route eco fill final gds views handoff image final-image census final-census check-floorplan early versions clean FORCE

# the placed layout that the census and the floorplan check read; a functional
# ECO of a level names its own
FLOORPLAN_DEF ?= $(RESULTS_DIR)/2_floorplan.def
PLACED_DEF ?= $(RESULTS_DIR)/3_place.def
FLOORPLAN_CONFIG ?= flow/$(LEVEL)/config.mk

ALL_STAGES ?= place image census check-floorplan final gds final-image views handoff final-census
all: $(ALL_STAGES)

# kit without SLVT
kit: $(PLATFORM_DIR)/MANIFEST

$(KIT_SUM): FORCE
	$(call checksum,scripts/kit_setup.py $$(find $(FLOW_HOME)/platforms/asap7 $(PDK_ROOT)/asap7/netlist -type f | sort))

$(PLATFORM_DIR)/MANIFEST: $(KIT_SUM)
	python3 scripts/kit_setup.py $(PLATFORM_DIR)

# synthesis
synth: $(RESULTS_DIR)/1_synth.v

$(SUMS)/synth.sum: $(PLATFORM_DIR)/MANIFEST FORCE
	$(call checksum,$(PLATFORM_DIR)/MANIFEST $(VERILOG_FILES) $(LEVEL_INPUTS) $(SDC_FILE) tools/synth.tcl $(FLOW_SETTINGS),$(VERILOG_FILES))

$(RESULTS_DIR)/1_synth.v: $(SUMS)/synth.sum
	@mkdir -p $(LOGS)
	$(RUN_SYNTHESIS) 2>&1 | tee $(LOGS)/1_synth.log

# Release 1.1 is built from a copy of the sources with the ECO's patch
# applied and the test cases written again by the patched model.
ECO_SOURCE_DIR := $(BUILD)/eco/src
ECO_COPIED := design.json $(shell find rtl tb model doc designs -type f -not -path '*/__pycache__/*' | sort)

.PHONY: eco-source
eco-source: $(ECO_SOURCE_DIR)/design.json

$(BUILD)/eco/source.sum: FORCE
	$(call checksum,$(ECO_COPIED) eco/lock_rule.patch scripts/eco_source.py)

$(ECO_SOURCE_DIR)/design.json: $(BUILD)/eco/source.sum
	python3 scripts/eco_source.py --patch eco/lock_rule.patch --out $(ECO_SOURCE_DIR) $(ECO_COPIED)

# Release 1.2 is built from a copy with both releases' patches applied in order.
ECO2_SOURCE_DIR := $(BUILD)/eco2/src
ECO2_PATCHES := eco/lock_rule.patch eco/link_handshake.patch

.PHONY: eco2-source
eco2-source: $(ECO2_SOURCE_DIR)/design.json

$(BUILD)/eco2/source.sum: FORCE
	$(call checksum,$(ECO_COPIED) $(ECO2_PATCHES) scripts/eco_source.py scripts/eco_stack.py)

$(ECO2_SOURCE_DIR)/design.json: $(BUILD)/eco2/source.sum
	python3 scripts/eco_stack.py $(addprefix --patch ,$(ECO2_PATCHES)) --flow-config flow/esu_eco2/config.mk \
	  --out $(ECO2_SOURCE_DIR) $(ECO_COPIED)

# Release 1.3 revises the partition for power: its patch comes after both
# releases' patches in a copy of its own, which holds the partition esu_beam2
# and the top that instantiates it.
ECO3_SOURCE_DIR := $(BUILD)/eco3/src
ECO3_PATCHES := $(ECO2_PATCHES) eco/partition_power.patch

.PHONY: eco3-source
eco3-source: $(ECO3_SOURCE_DIR)/design.json

$(BUILD)/eco3/source.sum: FORCE
	$(call checksum,$(ECO_COPIED) $(ECO3_PATCHES) scripts/eco_source.py scripts/eco_stack.py)

$(ECO3_SOURCE_DIR)/design.json: $(BUILD)/eco3/source.sum
	python3 scripts/eco_stack.py $(addprefix --patch ,$(ECO3_PATCHES)) --flow-config flow/esu3/config.mk \
	  --out $(ECO3_SOURCE_DIR) $(ECO_COPIED)

# Release 1.4 respins the top with the link's reset rules and gives both
# levels spare cells: its patch comes after release 1.3's in a copy of its
# own, which holds the partition esu_beam3 and the respun top.
ECO4_SOURCE_DIR := $(BUILD)/eco4/src
ECO4_PATCHES := $(ECO3_PATCHES) eco/link_respin.patch

.PHONY: eco4-source
eco4-source: $(ECO4_SOURCE_DIR)/design.json

$(BUILD)/eco4/source.sum: FORCE
	$(call checksum,$(ECO_COPIED) $(ECO4_PATCHES) scripts/eco_source.py scripts/eco_stack.py)

$(ECO4_SOURCE_DIR)/design.json: $(BUILD)/eco4/source.sum
	python3 scripts/eco_stack.py $(addprefix --patch ,$(ECO4_PATCHES)) --flow-config flow/esu4/config.mk \
	  --out $(ECO4_SOURCE_DIR) $(ECO_COPIED)

# Release 1.5 is a 1.0 GHz grade of release 1.4: its patch, which renames the
# partition esu_beam_1g and sets the grade's clock in the design descriptions,
# and the patch that gives the reset and sweep benches their clock as a
# plusarg come after release 1.4's in a copy of its own. Every bench run of
# the copy takes the grade's clock.
ECO5_SOURCE_DIR := $(BUILD)/eco5/src
ECO5_PATCHES := $(ECO4_PATCHES) eco/speed_grade.patch eco/bench_period.patch
ECO5_CLOCK := +period_ns=1.0

.PHONY: eco5-source
eco5-source: $(ECO5_SOURCE_DIR)/design.json

$(BUILD)/eco5/source.sum: FORCE
	$(call checksum,$(ECO_COPIED) $(ECO5_PATCHES) scripts/eco_source.py scripts/eco_stack.py,$(ECO5_CLOCK))

$(ECO5_SOURCE_DIR)/design.json: $(BUILD)/eco5/source.sum
	python3 scripts/eco_stack.py $(addprefix --patch ,$(ECO5_PATCHES)) --flow-config flow/esu_1g/config.mk \
	  --bench-plusarg $(ECO5_CLOCK) --out $(ECO5_SOURCE_DIR) $(ECO_COPIED)

# Release 1.6 adds the loss-of-lock status to both grades as a metal-only
# ECO: each grade's copy takes its patches after its release's.
LOCK_LOST_PATCHES := eco/lock_lost.patch eco/lock_lost_model.patch
ECO6_SOURCE_DIR := $(BUILD)/eco6/src
ECO6_PATCHES := $(ECO4_PATCHES) $(LOCK_LOST_PATCHES)
ECO7_SOURCE_DIR := $(BUILD)/eco7/src
ECO7_PATCHES := $(ECO5_PATCHES) $(LOCK_LOST_PATCHES)

.PHONY: eco6-source eco7-source
eco6-source: $(ECO6_SOURCE_DIR)/design.json
eco7-source: $(ECO7_SOURCE_DIR)/design.json

$(BUILD)/eco6/source.sum: FORCE
	$(call checksum,$(ECO_COPIED) $(ECO6_PATCHES) scripts/eco_source.py scripts/eco_stack.py)

$(ECO6_SOURCE_DIR)/design.json: $(BUILD)/eco6/source.sum
	python3 scripts/eco_stack.py $(addprefix --patch ,$(ECO6_PATCHES)) --flow-config flow/esu4_metal/config.mk \
	  --out $(ECO6_SOURCE_DIR) $(ECO_COPIED)

$(BUILD)/eco7/source.sum: FORCE
	$(call checksum,$(ECO_COPIED) $(ECO7_PATCHES) scripts/eco_source.py scripts/eco_stack.py,$(ECO5_CLOCK))

$(ECO7_SOURCE_DIR)/design.json: $(BUILD)/eco7/source.sum
	python3 scripts/eco_stack.py $(addprefix --patch ,$(ECO7_PATCHES)) --flow-config flow/esu_1g_metal/config.mk \
	  --bench-plusarg $(ECO5_CLOCK) --out $(ECO7_SOURCE_DIR) $(ECO_COPIED)

ifdef ECO_SOURCE
$(SUMS)/synth.sum: $(ECO_SOURCE)/design.json
endif

# the grade's constraints, written from release 1.4's with core_clk at 1.0 ns
GRADE_SDC := constraints/esu_1g.sdc constraints/esu_beam_1g.sdc
grade_sdc_from_esu_1g := constraints/esu.sdc
grade_sdc_from_esu_beam_1g := constraints/esu_beam.sdc

.PHONY: grade-sdc
grade-sdc: $(GRADE_SDC)

constraints/esu_1g.sdc: constraints/esu.sdc
constraints/esu_beam_1g.sdc: constraints/esu_beam.sdc

$(GRADE_SDC): constraints/%.sdc: scripts/grade_sdc.py
	python3 scripts/grade_sdc.py $(grade_sdc_from_$*) --period-ps 1000 --grade "Release 1.5, the 1.0 GHz grade" --out $@

# floorplan, macros, pins, power grid and scan flops
floorplan: $(RESULTS_DIR)/2_floorplan.odb

$(SUMS)/floorplan.sum: $(RESULTS_DIR)/1_synth.v FORCE
	$(call checksum,$(PLATFORM_DIR)/MANIFEST $(RESULTS_DIR)/1_synth.v $(LEVEL_INPUTS) $(SDC_FILE) flow/floorplan.tcl flow/scan_replace.tcl $(LAYOUT_SCRIPTS) $(FLOW_SETTINGS))

$(RESULTS_DIR)/2_floorplan.odb: $(SUMS)/floorplan.sum
	@mkdir -p $(LOGS)
	$(RUN_LAYOUT) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log

# placement and scan chains
place: $(RESULTS_DIR)/3_place.odb

$(SUMS)/place.sum: $(RESULTS_DIR)/2_floorplan.odb FORCE
	$(call checksum,$(RESULTS_DIR)/2_floorplan.def $(RESULTS_DIR)/2_floorplan.v $(LEVEL_INPUTS) $(SDC_FILE) flow/place.tcl flow/scan_stitch.tcl $(filter-out flow/place.tcl,$(PLACE_SCRIPT)) $(LAYOUT_SCRIPTS) $(FLOW_SETTINGS))

$(RESULTS_DIR)/3_place.odb: $(SUMS)/place.sum
	@mkdir -p $(LOGS)
	$(RUN_LAYOUT) $(PLACE_SCRIPT) 2>&1 | tee $(LOGS)/3_place.log

# clock tree, then setup and hold repair at every corner
cts: $(RESULTS_DIR)/4_cts.odb

$(SUMS)/cts.sum: $(RESULTS_DIR)/3_place.odb FORCE
	$(call checksum,$(PLATFORM_DIR)/MANIFEST $(RESULTS_DIR)/3_place.def $(LEVEL_INPUTS) $(RESULTS_DIR)/3_place.v $(SDC_FILE) $(CTS_SCRIPT) $(CORNER_SCRIPTS) $(FLOW_SETTINGS),$(CORNERS))

$(RESULTS_DIR)/4_cts.odb: $(SUMS)/cts.sum
	@mkdir -p $(LOGS)
	$(RUN_LAYOUT) $(CTS_SCRIPT) 2>&1 | tee $(LOGS)/4_cts.log

# global route and repair on its wires
grt: $(RESULTS_DIR)/5_1_grt.odb

$(SUMS)/grt.sum: $(RESULTS_DIR)/4_cts.odb FORCE
	$(call checksum,$(PLATFORM_DIR)/MANIFEST $(RESULTS_DIR)/4_cts.def $(LEVEL_INPUTS) $(RESULTS_DIR)/4_cts.v $(SDC_FILE) flow/global_route.tcl $(LAYOUT_TOOL_SETUP) $(CORNER_SCRIPTS) $(FLOW_SETTINGS),$(CORNERS))

$(RESULTS_DIR)/5_1_grt.odb: $(SUMS)/grt.sum
	@mkdir -p $(LOGS)
	$(RUN_LAYOUT) flow/global_route.tcl 2>&1 | tee $(LOGS)/5_1_grt.log

# detailed route
route: $(RESULTS_DIR)/5_2_route.odb

ifdef SWAP_START_DB
# A revised partition with the same abstract takes the old one's place in a
# routed top; nothing else changes.
$(SUMS)/route.sum: FORCE
	$(call checksum,$(PLATFORM_DIR)/MANIFEST $(SWAP_START_DB:.odb=.def) $(LEVEL_INPUTS) flow/swap_partitions.tcl $(FLOW_SETTINGS))

$(RESULTS_DIR)/5_2_route.odb: $(SUMS)/route.sum
	@mkdir -p $(LOGS)
	$(RUN_LAYOUT) flow/swap_partitions.tcl 2>&1 | tee $(LOGS)/5_2_swap.log
else ifndef ECO_START_DB
$(SUMS)/route.sum: $(RESULTS_DIR)/5_1_grt.odb FORCE
	$(call checksum,$(PLATFORM_DIR)/MANIFEST $(RESULTS_DIR)/5_1_grt.def $(LEVEL_INPUTS) $(RESULTS_DIR)/5_1_grt.v $(SDC_FILE) flow/detail_route.tcl $(CORNER_SCRIPTS) $(FLOW_SETTINGS),$(CORNERS))

$(RESULTS_DIR)/5_2_route.odb: $(SUMS)/route.sum
	@mkdir -p $(LOGS)
	$(RUN_LAYOUT) flow/detail_route.tcl 2>&1 | tee $(LOGS)/5_2_route.log
else
# Functional ECO: the cone that changed between the release's synthesized
# netlist and the new one replaces the old cone in the release's routed
# database, and only the nets it touches are routed again.
$(RESULTS_DIR)/eco_cone.tcl: $(ECO_START_NETLIST) $(RESULTS_DIR)/1_synth.v scripts/eco_cone.py $(if $(ECO_NAME_PREFIX),scripts/eco_netlist.py)
	@mkdir -p $(LOGS)
	python3 scripts/eco_cone.py $(ECO_START_NETLIST) $(RESULTS_DIR)/1_synth.v --lef $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --lib $(call library_set,SS) --tcl $@ --json $(RESULTS_DIR)/eco_cone.json 2>&1 | tee $(LOGS)/5_2_eco_cone.log
	$(if $(ECO_NAME_PREFIX),python3 scripts/eco_netlist.py prefix $(RESULTS_DIR)/eco_cone.json --prefix $(ECO_NAME_PREFIX) \
	  --tcl $@ 2>&1 | tee -a $(LOGS)/5_2_eco_cone.log)

# A second ECO takes the first one's routed netlist as the old netlist.
ifdef ECO_LAYOUT_NETLIST
$(ECO_START_NETLIST): $(ECO_LAYOUT_NETLIST) scripts/eco_netlist.py
	@mkdir -p $(@D)
	python3 scripts/eco_netlist.py layout $(ECO_LAYOUT_NETLIST) --out $@
endif

$(SUMS)/route.sum: $(RESULTS_DIR)/eco_cone.tcl FORCE
	$(call checksum,$(PLATFORM_DIR)/MANIFEST $(ECO_START_DB:.odb=.def) $(RESULTS_DIR)/eco_cone.tcl $(LEVEL_INPUTS) flow/eco_patch.tcl $(LAYOUT_TOOL_SETUP) $(CORNER_SCRIPTS) $(FLOW_SETTINGS))

$(RESULTS_DIR)/5_2_route.odb: $(SUMS)/route.sum
	@mkdir -p $(LOGS)
	$(RUN_LAYOUT) flow/eco_patch.tcl 2>&1 | tee $(LOGS)/5_2_eco_patch.log
endif

# engineering change on the routed design: repair where extracted timing or a
# limit fails, else the routed design passes through unchanged; margins in ps
export ECO_SETUP_MARGIN ?= 0
export ECO_HOLD_MARGIN ?= 0

eco: $(RESULTS_DIR)/5_3_eco.odb

$(SUMS)/eco.sum: $(RESULTS_DIR)/5_2_route.odb FORCE
	$(call checksum,$(PLATFORM_DIR)/MANIFEST $(RESULTS_DIR)/5_2_route.def $(LEVEL_INPUTS) $(SDC_FILE) flow/eco.tcl $(LAYOUT_TOOL_SETUP) $(CORNER_SCRIPTS) $(FLOW_SETTINGS),$(CORNERS) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN))

$(RESULTS_DIR)/5_3_eco.odb: $(SUMS)/eco.sum
	@mkdir -p $(LOGS)
	$(RUN_LAYOUT) flow/eco.tcl 2>&1 | tee $(LOGS)/5_3_eco.log

# filler cells
fill: $(RESULTS_DIR)/6_1_fill.odb

ifndef METAL_ECO_START
$(SUMS)/fill.sum: $(RESULTS_DIR)/5_3_eco.odb FORCE
	$(call checksum,$(PLATFORM_DIR)/MANIFEST $(RESULTS_DIR)/5_3_eco.def $(LEVEL_INPUTS) flow/fill.tcl $(CORNER_SCRIPTS) $(FLOW_SETTINGS))

$(RESULTS_DIR)/6_1_fill.odb: $(SUMS)/fill.sum
	@mkdir -p $(LOGS)
	$(RUN_LAYOUT) flow/fill.tcl 2>&1 | tee $(LOGS)/6_1_fill.log
else
# Metal-only ECO on a release's final layout: the logic difference is mapped
# onto spare cells, and only the nets that it touches are routed again, with
# every other net held as it was. Cells, fill and clock tree stay.
SPARE_LIB_FILES := $(foreach library,$(call library_set,SS),$(if $(findstring _RVT_,$(library)),$(library)))
METAL_START_NETLIST := $(RESULTS_DIR)/start_layout.v

$(METAL_START_NETLIST): $(METAL_ECO_START_NETLIST) scripts/eco_netlist.py
	@mkdir -p $(LOGS)
	python3 scripts/eco_netlist.py layout $< --out $@

$(RESULTS_DIR)/metal_eco.tcl: $(METAL_START_NETLIST) $(RESULTS_DIR)/1_synth.v $(METAL_ECO_START) scripts/eco_spares.py \
  scripts/eco_cone.py tools/map_cone.sh
	SPARE_LIB_FILES="$(SPARE_LIB_FILES)" python3 scripts/eco_spares.py $(METAL_START_NETLIST) $(RESULTS_DIR)/1_synth.v \
	  --layout $(METAL_ECO_START) --lef $(SC_LEF) $(ADDITIONAL_LEFS) --lib $(call library_set,SS) --box $(SPARE_DENSE_BOX) \
	  --top-metal $(METAL_ECO_TOP_LAYER:M%=%) \
	  --map tools/map_cone.sh --work $(RESULTS_DIR)/eco_cone --tcl $@ --used $(RESULTS_DIR)/spares_used.txt \
	  --json $(RESULTS_DIR)/eco_spares.json 2>&1 | tee $(LOGS)/6_1_eco_spares.log

$(RESULTS_DIR)/spares_used.txt: $(RESULTS_DIR)/metal_eco.tcl ;

$(SUMS)/fill.sum: $(RESULTS_DIR)/metal_eco.tcl FORCE
	$(call checksum,$(PLATFORM_DIR)/MANIFEST $(METAL_ECO_START) $(RESULTS_DIR)/metal_eco.tcl $(LEVEL_INPUTS) flow/metal_eco.tcl \
	  flow/metal_eco_load.tcl scripts/def_splice.py $(FLOW_SETTINGS))

$(RESULTS_DIR)/6_1_fill.odb: $(SUMS)/fill.sum
	$(RUN_LAYOUT) flow/metal_eco.tcl 2>&1 | tee $(LOGS)/6_1_metal_eco.log
	python3 scripts/def_splice.py $(RESULTS_DIR)/6_1_patched.def $(RESULTS_DIR)/6_1_scratch.def \
	  --nets $(RESULTS_DIR)/6_1_routed_nets.txt --supply-pins-last --out $(RESULTS_DIR)/6_1_spliced.def 2>&1 \
	  | tee -a $(LOGS)/6_1_metal_eco.log
	$(RUN_LAYOUT) flow/metal_eco_load.tcl 2>&1 | tee $(LOGS)/6_1_metal_eco_load.log
endif

# final database, netlist, parasitics and timing reports
final: $(RESULTS_DIR)/6_final.odb

$(SUMS)/final.sum: $(RESULTS_DIR)/6_1_fill.odb FORCE
	$(call checksum,$(PLATFORM_DIR)/MANIFEST $(RESULTS_DIR)/6_1_fill.def $(LEVEL_INPUTS) $(SDC_FILE) flow/final.tcl $(CORNER_SCRIPTS) $(FLOW_SETTINGS),$(CORNERS))

$(RESULTS_DIR)/6_final.odb: $(SUMS)/final.sum
	@mkdir -p $(LOGS)
	$(RUN_LAYOUT) flow/final.tcl 2>&1 | tee $(LOGS)/6_final.log

$(RESULTS_DIR)/6_final.def $(RESULTS_DIR)/6_final.v $(RESULTS_DIR)/6_final.sdc $(RESULTS_DIR)/6_final.spef: $(RESULTS_DIR)/6_final.odb

# GDS: the kit's cell layouts merged under the routed design, cells kept as instances
gds: $(RESULTS_DIR)/6_final.gds

$(RESULTS_DIR)/6_final.gds: $(RESULTS_DIR)/6_final.def $(ADDITIONAL_GDS) scripts/merge_gds.py
	klayout -zz -rd tech_file=$(KLAYOUT_TECH_FILE) -rd lef_files="$(abspath $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS))" \
	  -rd def_file=$(RESULTS_DIR)/6_final.def -rd gds_files="$(GDS_FILES) $(ADDITIONAL_GDS)" -rd design=$(DESIGN_NAME) \
	  -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd out_file=$@ -r scripts/merge_gds.py 2>&1 | tee $(LOGS)/6_final_gds.log

# hand-off views: abstract, netlist and constraints, then timing and parasitics one corner a session
VIEWS := $(RESULTS_DIR)/views
VIEW_NAMES := ss tt ff
view_corner_ss := slow
view_corner_tt := typical
view_corner_ff := fast

VIEW_MODES := func shift

views: $(VIEWS)/$(DESIGN_NAME).lef $(VIEWS)/$(DESIGN_NAME).v $(VIEWS)/$(DESIGN_NAME).sdc \
  $(foreach view,$(VIEW_NAMES),$(VIEWS)/$(DESIGN_NAME)_$(view).lib $(VIEWS)/$(DESIGN_NAME)_$(view).spef) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN_NAME)_$(mode).sdc)

$(VIEWS)/$(DESIGN_NAME).lef: $(RESULTS_DIR)/6_final.odb flow/abstract.tcl
	@mkdir -p $(VIEWS)
	$(RUN_LAYOUT) flow/abstract.tcl 2>&1 | tee $(LOGS)/7_abstract.log

$(VIEWS)/$(DESIGN_NAME).v: $(RESULTS_DIR)/6_final.v
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(DESIGN_NAME).sdc: $(RESULTS_DIR)/6_final.sdc
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(DESIGN_NAME)_%.lib $(VIEWS)/$(DESIGN_NAME)_%.spef: $(RESULTS_DIR)/6_final.odb $(SDC_FILE) flow/views.tcl $(CORNER_SCRIPTS)
	@mkdir -p $(VIEWS)
	CORNERS=$(view_corner_$*) VIEW_NAME=$* $(RUN_LAYOUT) flow/views.tcl 2>&1 | tee $(LOGS)/7_views_$*.log

# constraints of each mode as the final database resolves them
$(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN_NAME)_$(mode).sdc): $(VIEWS)/$(DESIGN_NAME)_%.sdc: $(RESULTS_DIR)/6_final.odb $(SDC_FILE) flow/mode_sdc.tcl
	@mkdir -p $(VIEWS)
	CORNERS=slow MODE=$* $(RUN_LAYOUT) flow/mode_sdc.tcl 2>&1 | tee $(LOGS)/7_sdc_$*.log

# hand-off copies: abstract, timing views and constraints, each with a header
# naming what made it; sign-off compares the committed ones in handoff/ with these
HANDOFF := $(RESULTS_DIR)/handoff
HANDOFF_FILES := $(HANDOFF)/$(DESIGN_NAME).lef $(foreach view,$(VIEW_NAMES),$(HANDOFF)/$(DESIGN_NAME)_$(view).lib) \
  $(foreach mode,$(VIEW_MODES),$(HANDOFF)/$(DESIGN_NAME)_$(mode).sdc) $(HANDOFF)/$(DESIGN_NAME)_vt_census.txt
made_by_lef := make views, flow/abstract.tcl, from the routed database
made_by_lib = make views, flow/views.tcl, from the routed database with extracted parasitics, $(view_corner_$(1)) corner alone in its session
made_by_sdc = make views, flow/mode_sdc.tcl, constraints/$(DESIGN_NAME).sdc in mode $(1) on the routed database

# spare cells for ECO scripts, on a level that has them
HANDOFF_FILES += $(if $(SPARE_CELLS),$(HANDOFF)/$(DESIGN_NAME)_spares.txt)

handoff: $(HANDOFF_FILES)

$(VIEWS)/spares.txt: $(RESULTS_DIR)/6_final.odb scripts/spare_list.py scripts/check_floorplan.py $(USED_SPARES)
	@mkdir -p $(VIEWS)
	python3 scripts/spare_list.py $(RESULTS_DIR)/6_final.def --design $(DESIGN_NAME)$(if $(USED_SPARES), --used-spares $(USED_SPARES)) --out $@

$(HANDOFF)/$(DESIGN_NAME)_spares.txt: $(VIEWS)/spares.txt scripts/handoff_view.py
	@mkdir -p $(HANDOFF)
	python3 scripts/handoff_view.py $< $@ --made-by "make handoff, scripts/spare_list.py, from the final layout"

$(HANDOFF)/%.lef: $(VIEWS)/%.lef scripts/handoff_view.py
	@mkdir -p $(HANDOFF)
	python3 scripts/handoff_view.py $< $@ --made-by "$(made_by_lef)"

$(HANDOFF)/$(DESIGN_NAME)_%.lib: $(VIEWS)/$(DESIGN_NAME)_%.lib scripts/handoff_view.py
	@mkdir -p $(HANDOFF)
	python3 scripts/handoff_view.py $< $@ --made-by "$(call made_by_lib,$*)"

$(HANDOFF)/$(DESIGN_NAME)_%.sdc: $(VIEWS)/$(DESIGN_NAME)_%.sdc scripts/handoff_view.py
	@mkdir -p $(HANDOFF)
	python3 scripts/handoff_view.py $< $@ --made-by "$(call made_by_sdc,$*)"

$(HANDOFF)/$(DESIGN_NAME)_vt_census.txt: $(VIEWS)/vt_census.txt scripts/handoff_view.py
	@mkdir -p $(HANDOFF)
	python3 scripts/handoff_view.py $< $@ --made-by "make final-census, scripts/vt_census.py, on the final netlist and layout"

# picture of the placed partition
image: $(RESULTS_DIR)/3_place.png

$(RESULTS_DIR)/3_place.png: $(RESULTS_DIR)/3_place.odb flow/image.tcl
	IMAGE_DEF=$(RESULTS_DIR)/3_place.def IMAGE_FILE=$@ IMAGE_RESOLUTION=0.1 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash flow/image.tcl 2>&1 | tee $(LOGS)/3_place_image.log

final-image: $(RESULTS_DIR)/6_final.png $(RESULTS_DIR)/6_final_small.png

$(RESULTS_DIR)/6_final.png: $(RESULTS_DIR)/6_final.def flow/image.tcl
	IMAGE_DEF=$(RESULTS_DIR)/6_final.def IMAGE_FILE=$@ IMAGE_RESOLUTION=0.1 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash flow/image.tcl 2>&1 | tee $(LOGS)/6_final_image.log

# about 600 pixels wide, for the README
$(RESULTS_DIR)/6_final_small.png: $(RESULTS_DIR)/6_final.def flow/image.tcl
	IMAGE_DEF=$(RESULTS_DIR)/6_final.def IMAGE_FILE=$@ IMAGE_RESOLUTION=$$(awk '/^UNITS/ {unit = $$4} /^DIEAREA/ {printf "%.3f", ($$7 - $$3) / unit / 600}' $<) \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash flow/image.tcl 2>&1 | tee $(LOGS)/6_final_image_small.log

# pictures for the run records: the routed top as drawn, the routed partition
# at half size with 64 colours
.PHONY: run-pictures
run-pictures:
	cp $(BUILD)/esu/6_final_small.png runs/esu_final.png
	convert $(BUILD)/esu_beam/6_final_small.png -resize 50% -colors 64 runs/esu_beam_final.png
	convert $(BUILD)/esu_beam2/6_final_small.png -resize 50% -colors 64 runs/esu_beam2_final.png
	cp $(BUILD)/esu4/6_final_small.png runs/esu4_final.png
	convert $(BUILD)/esu_beam3/6_final_small.png -resize 50% -colors 64 runs/esu_beam3_final.png
	cp $(BUILD)/esu_1g/6_final_small.png runs/esu_1g_final.png
	convert $(BUILD)/esu4_metal/eco_wiring.png -resize 50% -colors 64 runs/esu4_metal_eco.png

# a metal-only ECO's wiring, on M2 to M4, over the cells, with no other
# net's wiring and without M1
.PHONY: eco-image
eco-image: $(RESULTS_DIR)/eco_wiring.png

$(RESULTS_DIR)/eco_wiring.png: $(RESULTS_DIR)/6_final.def $(RESULTS_DIR)/6_1_routed_nets.txt scripts/def_wiring_of.py flow/image.tcl
	python3 scripts/def_wiring_of.py $< --nets $(RESULTS_DIR)/6_1_routed_nets.txt --out $(RESULTS_DIR)/eco_wiring.def
	IMAGE_DEF=$(RESULTS_DIR)/eco_wiring.def IMAGE_FILE=$@ IMAGE_RESOLUTION=0.04 IMAGE_AREA="$(ECO_IMAGE_AREA)" IMAGE_HIDE="Layers/M1 Layers/V1" \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash flow/image.tcl 2>&1 | tee $(LOGS)/eco_wiring_image.log

# worst setup and hold at the link's registers on the slow view's parasitics
.PHONY: link-timing
link-timing: $(VIEWS)/$(DESIGN_NAME)_ss.spef flow/link_timing.tcl
	CORNERS=slow LINK_SPEF=$< $(RUN_LAYOUT) flow/link_timing.tcl > $(RESULTS_DIR)/link_timing.log 2>&1
	grep '^link_timing:' $(RESULTS_DIR)/link_timing.log

# worst slack of each class of path at placement or global route, for a
# closure record
.PHONY: path-classes
path-classes: $(RESULTS_DIR)/path_classes_$(or $(CLASS_STAGE),3_place).log

$(RESULTS_DIR)/path_classes_%.log: $(RESULTS_DIR)/%.odb flow/path_classes.tcl
	CORNERS="slow fast" CLASS_STAGE=$* $(RUN_LAYOUT) flow/path_classes.tcl > $@.new 2>&1
	grep '^path_classes:' $@.new
	mv $@.new $@

# clock latency at the registers and the memories' clock pins, one corner a
# session on the parasitics extracted for the hand-off views
.PHONY: clock-latency
clock-latency: $(foreach view,ss ff,$(RESULTS_DIR)/clock_latency_$(view).log)

$(RESULTS_DIR)/clock_latency_%.log: $(VIEWS)/$(DESIGN_NAME)_%.spef flow/clock_latency.tcl
	CORNERS=$(view_corner_$*) LATENCY_SPEF=$< $(RUN_LAYOUT) flow/clock_latency.tcl > $@.new 2>&1
	grep -E '^clock_(latency|gate_enable):' $@.new
	mv $@.new $@

# Vt census of every netlist and layout handed over: synthesized and placed,
# then the final netlist and layout, whose census goes with the hand-off views
census: $(RESULTS_DIR)/vt_census.txt
final-census: $(VIEWS)/vt_census.txt

$(RESULTS_DIR)/vt_census.txt: $(RESULTS_DIR)/1_synth.v $(PLACED_DEF:.def=.odb) scripts/vt_census.py
	python3 scripts/vt_census.py $(RESULTS_DIR)/1_synth.v $(PLACED_DEF) --json $(RESULTS_DIR)/vt_census.json | tee $@.new
	mv $@.new $@

$(VIEWS)/vt_census.txt: $(RESULTS_DIR)/6_final.odb scripts/vt_census.py
	@mkdir -p $(VIEWS)
	python3 scripts/vt_census.py $(RESULTS_DIR)/6_final.v $(RESULTS_DIR)/6_final.def --json $(VIEWS)/vt_census.json | tee $@.new
	mv $@.new $@

# The top's check also reads the routed layout where one exists, so make
# signoff runs it again once the top is routed.
check-floorplan: $(PLACED_DEF:.def=.odb) $(USED_SPARES)
	python3 scripts/check_floorplan.py --config $(FLOORPLAN_CONFIG) --lef $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --floorplan $(FLOORPLAN_DEF) --placed $(PLACED_DEF)$(if $(PARTITION_NETLIST), \
	  --top --partition $(PARTITION_NETLIST:.v=.def) --partition-master $(SCAN_PARTITION_MASTER)$(if $(wildcard $(RESULTS_DIR)/6_final.def), --routed $(RESULTS_DIR)/6_final.def))$(if $(SPARE_CELLS), --spares flow/$(LEVEL)/config.mk)$(if $(USED_SPARES), --used-spares $(USED_SPARES))

# the floorplan check with the level's spare rules, on the placed layout given,
# and on a metal-only ECO with the list of used spares given or its own
check_spares_on = python3 scripts/check_floorplan.py --config $(FLOORPLAN_CONFIG) --lef $(SC_LEF) $(ADDITIONAL_LEFS) \
  --floorplan $(FLOORPLAN_DEF) --placed $(1)$(if $(PARTITION_NETLIST), --top --partition $(PARTITION_NETLIST:.v=.def) \
  --partition-master $(SCAN_PARTITION_MASTER)) --spares flow/$(LEVEL)/config.mk$(if $(USED_SPARES), --used-spares $(or $(2),$(USED_SPARES)))

# The floorplan check must fail on a flop that is off the chains and not a
# spare, on the spares removed, and on the spares clumped in one place.
SPARE_FAULTS := $(RESULTS_DIR)/faults/spares
spare_line := ^ *- spare_[0-9]+_[^ ]+ [^ (]+ \+

.PHONY: spare-fault
spare-fault: $(PLACED_DEF:.def=.odb)
	rm -rf $(SPARE_FAULTS) && mkdir -p $(SPARE_FAULTS)
	sed 's/\<spare_0_sdfh\>/fault_flop/g' $(PLACED_DEF) > $(SPARE_FAULTS)/off_chain.def
	! $(call check_spares_on,$(SPARE_FAULTS)/off_chain.def) > $(SPARE_FAULTS)/off_chain.log
	grep 'FAIL .*scan flops on a chain' $(SPARE_FAULTS)/off_chain.log
	awk '!/$(spare_line)/' $(PLACED_DEF) > $(SPARE_FAULTS)/removed.def
	! $(call check_spares_on,$(SPARE_FAULTS)/removed.def) > $(SPARE_FAULTS)/removed.log
	grep 'FAIL .* 0 spare groups' $(SPARE_FAULTS)/removed.log
	awk '/$(spare_line)/ {if (!at) {match($$0, /\( -?[0-9]+ -?[0-9]+ \)/); at = substr($$0, RSTART, RLENGTH)} sub(/\( -?[0-9]+ -?[0-9]+ \)/, at)} {print}' \
	  $(PLACED_DEF) > $(SPARE_FAULTS)/clumped.def
	! $(call check_spares_on,$(SPARE_FAULTS)/clumped.def) > $(SPARE_FAULTS)/clumped.log
	grep 'FAIL .*um of a spare group' $(SPARE_FAULTS)/clumped.log

# spares near the cells that releases 1.1 and 1.2 changed, found by name in the top
.PHONY: spare-reach
spare-reach: $(RESULTS_DIR)/6_final.odb
	python3 scripts/spare_reach.py $(RESULTS_DIR)/6_final.def --lef $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --eco "release 1.1" $(BUILD)/esu_eco/eco_cone.json --eco "release 1.2" $(BUILD)/esu_eco2/eco_cone.json \
	  | tee $(RESULTS_DIR)/spare_reach.txt

# On a metal-only ECO the floorplan check must fail with one used spare left
# off the list, since its output drives a load and its inputs are off the ties.
USED_SPARE_FAULTS := $(RESULTS_DIR)/faults/used_spares

.PHONY: used-spare-fault
used-spare-fault: $(PLACED_DEF:.def=.odb) $(USED_SPARES)
	rm -rf $(USED_SPARE_FAULTS) && mkdir -p $(USED_SPARE_FAULTS)
	awk '/^spare_/ && !left {left = 1; next} {print}' $(USED_SPARES) > $(USED_SPARE_FAULTS)/left_off.txt
	! $(call check_spares_on,$(PLACED_DEF),$(USED_SPARE_FAULTS)/left_off.txt) > $(USED_SPARE_FAULTS)/left_off.log
	grep 'FAIL  no spare outside the used list drives a load' $(USED_SPARE_FAULTS)/left_off.log
	grep 'FAIL  every spare input outside the [0-9]* used spares' $(USED_SPARE_FAULTS)/left_off.log

# the GDS of a metal-only ECO against its release's, layer by layer
.PHONY: gds-layers gds-layers-fault
gds-layers: $(RESULTS_DIR)/6_final.gds
	$(PYTHON_EXE) scripts/gds_layers.py $(BUILD)/$(METAL_ECO_RELEASE)/6_final.gds $< | tee $(RESULTS_DIR)/gds_layers.log

# The comparison must fail with a gate box planted in the top, with one cell
# moved by a site and with a gate box in the partition, and must pass with an
# M4 box planted in the top.
GDS_FAULTS := $(RESULTS_DIR)/faults/gds_layers
compare_gds = $(PYTHON_EXE) scripts/gds_layers.py $(BUILD)/$(METAL_ECO_RELEASE)/6_final.gds $(GDS_FAULTS)/$(1).gds > $(GDS_FAULTS)/$(1).log

gds-layers-fault: $(RESULTS_DIR)/6_final.gds
	rm -rf $(GDS_FAULTS) && mkdir -p $(GDS_FAULTS)
	$(PYTHON_EXE) tests/faults/gds_plant.py $< $(GDS_FAULTS)/gate.gds --fault polygon
	! $(call compare_gds,gate)
	grep 'FAIL, base layers changed 7/0,' $(GDS_FAULTS)/gate.log
	$(PYTHON_EXE) tests/faults/gds_plant.py $< $(GDS_FAULTS)/moved.gds --fault moved
	! $(call compare_gds,moved)
	grep 'FAIL  $(DESIGN_NAME) -1 +1 placements of ' $(GDS_FAULTS)/moved.log
	$(PYTHON_EXE) tests/faults/gds_plant.py $< $(GDS_FAULTS)/partition.gds --fault polygon --cell $(SCAN_PARTITION_MASTER)
	! $(call compare_gds,partition)
	grep '^  7/0 .* BASE  *$(SCAN_PARTITION_MASTER) -0 +1 shapes' $(GDS_FAULTS)/partition.log
	$(PYTHON_EXE) tests/faults/gds_plant.py $< $(GDS_FAULTS)/wire.gds --fault wire
	$(call compare_gds,wire)
	grep 'PASS, no base layer changed' $(GDS_FAULTS)/wire.log

early: $(RESULTS_DIR)/3_place.odb
	$(SIGNOFF_RUN) signoff/$(DESIGN_NAME).toml --early $(RESULTS_DIR)/3_place.def --out $(BUILD)/signoff/$(DESIGN_NAME).early

# own checks: equivalence of the placed netlist, scan flush and reset simulation
export CLOCK_PORTS ?= core_clk
export MEMORY_MODELS = tb/fakeram_256x64.sv tb/fakeram7_256x32.sv

.PHONY: equivalence scan-flush reset-sim flat-timing flat-timing-fault floorplan-fault faults ci ci-mutants ci-layout signoff

equivalence: $(RESULTS_DIR)/3_place.odb
	$(RUN_EQUIVALENCE) $(RESULTS_DIR)/equivalence $(RESULTS_DIR)/3_place.v

# A metal-only ECO's final netlist, its scan taken back to what synthesis
# writes and its used spare flops named as the registers they hold, against
# the patched RTL; its abstract against the release's
.PHONY: metal-equivalence metal-abstract
metal-equivalence: $(RESULTS_DIR)/6_final.odb scripts/eco_netlist.py
	python3 scripts/eco_netlist.py layout $(RESULTS_DIR)/6_final.v --registers $(RESULTS_DIR)/eco_spares.json \
	  --out $(RESULTS_DIR)/equivalence_layout.v
	$(RUN_EQUIVALENCE) $(RESULTS_DIR)/equivalence $(RESULTS_DIR)/equivalence_layout.v

metal-abstract: $(BUILD)/$(METAL_ECO_RELEASE)/handoff/esu.lef $(RESULTS_DIR)/handoff/esu.lef
	diff <(grep -v '^#' $<) <(grep -v '^#' $(RESULTS_DIR)/handoff/esu.lef)
	@echo "metal-abstract: the abstracts of $(METAL_ECO_RELEASE) and $(RESULTS_NAME) agree but for their headers"

# a level without memories of its own still needs the views of those inside its partitions
scan-flush: LIB_FILES += $(SCAN_FLUSH_LIB_FILES)
scan-flush: $(RESULTS_DIR)/6_final.odb $(SCAN_FLUSH_PARTITIONS)
	$(RUN_SCAN_FLUSH) $(RESULTS_DIR)/scan_flush $(RESULTS_DIR)/6_final.v $(SCAN_FLUSH_PARTITIONS)

reset-sim: $(RESULTS_DIR)/1_synth.v
	$(RUN_RESET_SIM) $(RESULTS_DIR)/reset_sim $(RESET_SIM_NETLIST)

# The top's final netlist around the partition's, from the same reset
# sequences. On releases 1.0 and 1.1 it leaves the scenario side's outputs
# unknown (a listed miss): their core side reads the scenario side's
# acknowledge before the scenario reset has acted. Release 1.2 must pass.
.PHONY: reset-sim-netlist
reset-sim-netlist: $(RESULTS_DIR)/6_final.odb $(PARTITION_NETLIST)
	RESET_TOP_NETLIST=$(RESULTS_DIR)/6_final.v $(RUN_RESET_SIM) $(RESULTS_DIR)/reset_sim_netlist $(PARTITION_NETLIST)

# flat timing across the levels on extracted parasitics, one session for each
# mode and corner; it fails on any negative slack
FLAT := $(RESULTS_DIR)/flat_timing

flat-timing: $(RESULTS_DIR)/6_final.odb $(FLAT_NETLISTS)
	@mkdir -p $(FLAT)
	status=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(CORNERS), \
	  MODE=$(mode) FLAT_CORNER=$(corner) FLAT_LIB_FILES="$(flat_library_$(corner))" FLAT_SPEF_FILES="$(flat_spef_$(corner))" \
	    $(RUN_LAYOUT) flow/flat_timing.tcl > $(FLAT)/$(mode)_$(corner).log 2>&1 || status=1; \
	  grep -h -E '^flat_(timing|clock):' $(FLAT)/$(mode)_$(corner).log || status=1;)) \
	exit $$status

# each own check is seen to fail once on a broken input
FAULTS := $(RESULTS_DIR)/faults

# the top's floorplan check must fail on a copy with beam 5 mirrored
floorplan-fault: $(RESULTS_DIR)/3_place.odb
	mkdir -p $(FAULTS)
	python3 tests/faults/partition_misplaced.py $(RESULTS_DIR)/3_place.def $(FAULTS)/mirrored.def --beam 5 --fault mirror
	! python3 scripts/check_floorplan.py --config flow/$(LEVEL)/config.mk --lef $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --floorplan $(RESULTS_DIR)/2_floorplan.def --placed $(FAULTS)/mirrored.def --top --partition $(PARTITION_NETLIST:.v=.def)

# flat timing with the period cut by 10% must fail setup
flat-timing-fault: $(RESULTS_DIR)/6_final.odb $(FLAT_NETLISTS)
	mkdir -p $(FAULTS)
	sed 's/set core_period 1111/set core_period 1000/' $(SDC_FILE) > $(FAULTS)/period_cut.sdc
	! SDC_FILE=$(FAULTS)/period_cut.sdc MODE=func FLAT_CORNER=slow FLAT_LIB_FILES="$(flat_library_slow)" FLAT_SPEF_FILES="$(flat_spef_slow)" \
	  $(RUN_LAYOUT) flow/flat_timing.tcl > $(FAULTS)/flat_period_cut.log 2>&1
	grep -h '^flat_timing:.*WNS' $(FAULTS)/flat_period_cut.log

faults: $(RESULTS_DIR)/6_final.odb
	rm -rf $(FAULTS) && mkdir -p $(FAULTS)
	python3 tests/faults/scan_break.py $(RESULTS_DIR)/6_final.v $(FAULTS)/scan_cut.v --fault cut
	! $(RUN_SCAN_FLUSH) $(FAULTS)/scan_cut $(FAULTS)/scan_cut.v
	cp -r rtl $(FAULTS)/rtl && patch -s -d $(FAULTS) -p1 < tests/faults/reset_tx_last.patch
	! RESET_RTL=$(FAULTS)/rtl $(RUN_RESET_SIM) $(FAULTS)/reset_sim
	python3 tests/faults/vt_census_bad.py $(FAULTS)/vt && ! python3 scripts/vt_census.py $(FAULTS)/vt/slvt.v && ! python3 scripts/vt_census.py $(FAULTS)/vt/low_rvt.v

# A level's settings are exported to every command, so a make of another
# level starts from the caller's environment alone, or it would inherit them.
CALLER_ENV = env -i HOME="$$HOME" PATH="$$PATH" FLOW_HOME="$$FLOW_HOME" PDK_ROOT="$$PDK_ROOT" PYTHON_EXE="$$PYTHON_EXE"
LEVEL_MAKE = $(CALLER_ENV) NUM_CORES=$(NUM_CORES) BUILD=$(BUILD) $(MAKE)
SIGNOFF_RUN = $(CALLER_ENV) signoff run
# RELEASE=1 holds both levels to the release bars, with nothing open
SIGNOFF_FLAGS := $(if $(filter 1,$(RELEASE)),--release)

# what CI runs on every landing: function of every level, coverage and mutants of release
# 1.4's top, the grade's partition through placement and its equivalence to the RTL, the
# early sign-off of both grade levels, the floorplan checks, the lockstep tests, the link
# sweeps of both grades, the grade's reset simulation, and release 1.6's loss-of-lock
# tests on the RTL copies
ci:
	python3 -m unittest -q model.test_esu_model
	python3 -m model.cases > /dev/null
	git diff --exit-code --stat -- tests/cases
	$(SIGNOFF_RUN) signoff/esu.toml --only lock,design,bench --out $(BUILD)/signoff/ci-function
	$(LEVEL_MAKE) LEVEL=esu_eco eco-source
	$(SIGNOFF_RUN) signoff/esu_eco.toml --only lock,design --out $(BUILD)/signoff/ci-esu_eco-function
	$(LEVEL_MAKE) LEVEL=esu_eco2 eco2-source
	$(SIGNOFF_RUN) signoff/esu_eco2.toml --only lock,design,bench --out $(BUILD)/signoff/ci-esu_eco2-function
	$(LEVEL_MAKE) LEVEL=esu_beam2 eco3-source
	$(SIGNOFF_RUN) signoff/esu_beam2.toml --only lock,design,bench --out $(BUILD)/signoff/ci-esu_beam2-function
	$(LEVEL_MAKE) LEVEL=esu_beam3 eco4-source
	cd $(BUILD)/eco4/src && python3 -m unittest -q model.test_esu_model
	$(SIGNOFF_RUN) signoff/esu_beam3.toml --only lock,design,bench --out $(BUILD)/signoff/ci-esu_beam3-function
	$(LEVEL_MAKE) -j2 --output-sync=target ci-mutants ci-layout

# the mutants of esu4 take about six minutes, so they run beside the layout steps
ci-mutants:
	$(SIGNOFF_RUN) signoff/esu4.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-esu4-function

ci-layout:
	$(LEVEL_MAKE) kit
	$(CALLER_ENV) NUM_CORES=4 $(MAKE) -f tests/memory_gate/memory_gate.mk lockstep-esu_beam3
	$(CALLER_ENV) NUM_CORES=4 $(MAKE) -f tests/link_sweep/link_sweep.mk link-sweeps
	$(MAKE) -B grade-sdc
	git diff --exit-code --stat -- $(GRADE_SDC)
	$(LEVEL_MAKE) LEVEL=esu_beam_1g eco5-source
	$(SIGNOFF_RUN) signoff/esu_beam_1g.toml --only lock,design,bench --out $(BUILD)/signoff/ci-esu_beam_1g-function
	$(SIGNOFF_RUN) signoff/esu_1g.toml --only lock,design,bench --out $(BUILD)/signoff/ci-esu_1g-function
	$(LEVEL_MAKE) LEVEL=esu_beam_1g place census check-floorplan spare-fault equivalence
	$(SIGNOFF_RUN) signoff/esu_beam_1g.toml --early $(BUILD)/esu_beam_1g/3_place.def --out $(BUILD)/signoff/ci-esu_beam_1g-early
	$(CALLER_ENV) NUM_CORES=4 $(MAKE) -f tests/memory_gate/memory_gate.mk ECO5_SOURCE_DIR=$(ECO5_SOURCE_DIR) lockstep-esu_beam_1g
	$(CALLER_ENV) NUM_CORES=4 $(MAKE) -f tests/link_sweep/link_sweep.mk ECO5_SOURCE_DIR=$(ECO5_SOURCE_DIR) link-sweeps-1g
	$(CALLER_ENV) NUM_CORES=4 BUILD=$(BUILD) $(MAKE) -f tests/grade/grade.mk reset-sim-1g
	$(LEVEL_MAKE) LEVEL=esu_1g synth
	$(SIGNOFF_RUN) signoff/esu_1g.toml --early $(BUILD)/esu_1g/1_synth.v --out $(BUILD)/signoff/ci-esu_1g-early
	$(LEVEL_MAKE) LEVEL=esu4_metal eco6-source
	$(SIGNOFF_RUN) signoff/esu4_metal.toml --only lock,design --out $(BUILD)/signoff/ci-esu4_metal-function
	$(LEVEL_MAKE) LEVEL=esu_1g_metal eco7-source
	$(SIGNOFF_RUN) signoff/esu_1g_metal.toml --only lock,design,bench --out $(BUILD)/signoff/ci-esu_1g_metal-function
	$(CALLER_ENV) NUM_CORES=4 BUILD=$(BUILD) $(MAKE) -f tests/lock_lost/lock_lost.mk lock-lost-checks

# every level from a clean checkout to GDS, then sign-off and the own checks
signoff:
	$(LEVEL_MAKE) LEVEL=esu_beam all scan-flush reset-sim faults
	$(SIGNOFF_RUN) signoff/esu_beam.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/esu_beam
	$(LEVEL_MAKE) LEVEL=esu all scan-flush
	$(SIGNOFF_RUN) signoff/esu.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/esu
	$(LEVEL_MAKE) LEVEL=esu flat-timing flat-timing-fault floorplan-fault check-floorplan
	$(LEVEL_MAKE) LEVEL=esu_eco all scan-flush reset-sim
	$(SIGNOFF_RUN) signoff/esu_eco.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/esu_eco
	$(LEVEL_MAKE) LEVEL=esu_eco flat-timing check-floorplan eco-abstract eco-abstract-fault
	$(LEVEL_MAKE) LEVEL=esu_eco2 all scan-flush reset-sim reset-sim-netlist
	$(SIGNOFF_RUN) signoff/esu_eco2.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/esu_eco2
	$(LEVEL_MAKE) LEVEL=esu_eco2 flat-timing check-floorplan eco-abstract
	$(LEVEL_MAKE) LEVEL=esu_beam2 eco3-source
	$(CALLER_ENV) NUM_CORES=4 $(MAKE) -f tests/memory_gate/memory_gate.mk lockstep lockstep-fault
	$(LEVEL_MAKE) LEVEL=esu_beam2 all scan-flush reset-sim clock-latency partition-abstract partition-abstract-fault
	$(SIGNOFF_RUN) signoff/esu_beam2.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/esu_beam2
	$(LEVEL_MAKE) LEVEL=esu_beam2 power-groups power-groups-fault
	$(LEVEL_MAKE) LEVEL=esu3 all scan-flush reset-sim reset-sim-netlist
	$(SIGNOFF_RUN) signoff/esu3.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/esu3
	$(LEVEL_MAKE) LEVEL=esu3 flat-timing check-floorplan eco-abstract power-groups
	$(LEVEL_MAKE) LEVEL=esu_beam3 eco4-source
	$(CALLER_ENV) NUM_CORES=4 $(MAKE) -f tests/memory_gate/memory_gate.mk lockstep-esu_beam3
	$(CALLER_ENV) NUM_CORES=4 $(MAKE) -f tests/link_sweep/link_sweep.mk link-sweeps
	$(LEVEL_MAKE) LEVEL=esu_beam3 all frozen-start scan-flush reset-sim clock-latency partition-abstract
	$(SIGNOFF_RUN) signoff/esu_beam3.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/esu_beam3
	$(LEVEL_MAKE) LEVEL=esu_beam3 power-groups check-floorplan spare-fault
	$(LEVEL_MAKE) LEVEL=esu4 all scan-flush reset-sim reset-sim-netlist
	$(SIGNOFF_RUN) signoff/esu4.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/esu4
	$(LEVEL_MAKE) LEVEL=esu4 flat-timing check-floorplan spare-fault spare-reach eco-abstract power-groups
	$(CALLER_ENV) $(MAKE) -f tests/formal/formal.mk prove-handshake-1.4
	$(LEVEL_MAKE) LEVEL=esu_beam_1g eco5-source
	$(CALLER_ENV) NUM_CORES=4 $(MAKE) -f tests/memory_gate/memory_gate.mk ECO5_SOURCE_DIR=$(ECO5_SOURCE_DIR) lockstep-esu_beam_1g
	$(CALLER_ENV) NUM_CORES=4 $(MAKE) -f tests/link_sweep/link_sweep.mk ECO5_SOURCE_DIR=$(ECO5_SOURCE_DIR) link-sweeps-1g f4-sweep-1g-fault
	$(CALLER_ENV) NUM_CORES=4 BUILD=$(BUILD) $(MAKE) -f tests/grade/grade.mk ECO4_SOURCE_DIR=$(ECO4_SOURCE_DIR) grade-checks
	$(LEVEL_MAKE) LEVEL=esu_beam_1g all frozen-start scan-flush reset-sim clock-latency partition-abstract
	$(SIGNOFF_RUN) signoff/esu_beam_1g.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/esu_beam_1g
	$(LEVEL_MAKE) LEVEL=esu_beam_1g power-groups check-floorplan spare-fault
	$(LEVEL_MAKE) LEVEL=esu_1g all scan-flush
	$(CALLER_ENV) NUM_CORES=4 BUILD=$(BUILD) $(MAKE) -f tests/grade/grade.mk reset-sim-netlist-1g
	$(SIGNOFF_RUN) signoff/esu_1g.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/esu_1g
	$(LEVEL_MAKE) LEVEL=esu_1g flat-timing check-floorplan spare-fault eco-abstract power-groups
	$(CALLER_ENV) $(MAKE) -f tests/formal/formal.mk prove-handshake-1.5
	$(LEVEL_MAKE) LEVEL=esu4_metal eco6-source
	$(LEVEL_MAKE) LEVEL=esu_1g_metal eco7-source
	$(CALLER_ENV) NUM_CORES=4 BUILD=$(BUILD) $(MAKE) -f tests/lock_lost/lock_lost.mk lock-lost-checks
	$(LEVEL_MAKE) LEVEL=esu4_metal all scan-flush reset-sim reset-sim-netlist
	$(SIGNOFF_RUN) signoff/esu4_metal.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/esu4_metal
	$(LEVEL_MAKE) LEVEL=esu4_metal $(METAL_CHECKS)
	$(CALLER_ENV) NUM_CORES=4 BUILD=$(BUILD) $(MAKE) -f tests/lock_lost/lock_lost.mk lock-lost-netlist-1.4 lock-lost-netlist-fail-1.4
	$(LEVEL_MAKE) LEVEL=esu_1g_metal all scan-flush reset-sim reset-sim-netlist
	$(SIGNOFF_RUN) signoff/esu_1g_metal.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/esu_1g_metal
	$(LEVEL_MAKE) LEVEL=esu_1g_metal $(METAL_CHECKS)
	$(CALLER_ENV) NUM_CORES=4 BUILD=$(BUILD) $(MAKE) -f tests/lock_lost/lock_lost.mk lock-lost-netlist-1g lock-lost-netlist-fail-1.5

# own checks of a metal-only ECO level
METAL_CHECKS := flat-timing check-floorplan used-spare-fault metal-equivalence metal-abstract gds-layers gds-layers-fault \
  power-groups clock-latency

# power by instance group against the release before, from both sign-off
# runs' power reports; four broken copies of a report must each fail
.PHONY: power-groups power-groups-fault
power-groups:
	python3 scripts/power_groups.py --before $(BUILD)/signoff/$(POWER_BEFORE) --after $(BUILD)/signoff/$(or $(RESULTS_NAME),$(DESIGN_NAME)) \
	  $(if $(USED_SPARES),--used-spares $(USED_SPARES))

power-groups-fault:
	rm -rf $(FAULTS)/power && mkdir -p $(FAULTS)
	python3 tests/faults/power_groups_bad.py $(BUILD)/signoff/$(or $(RESULTS_NAME),$(DESIGN_NAME)) $(FAULTS)/power
	for report in $(FAULTS)/power/*; do ! python3 scripts/power_groups.py $$report > $$report.log 2>&1 || exit 1; done

# A revised partition keeps release 1.0's pins and outline, so its abstract
# must equal release 1.0's but for the header lines and the cell's name; a
# copy with one pin moved must fail.
.PHONY: partition-abstract partition-abstract-fault
partition-abstract: $(BUILD)/esu_beam/handoff/esu_beam.lef $(HANDOFF)/$(DESIGN_NAME).lef
	diff <(grep -v '^#' $< | sed 's/\<esu_beam\>/$(DESIGN_NAME)/g') <(grep -v '^#' $(HANDOFF)/$(DESIGN_NAME).lef)
	@echo "partition-abstract: the abstracts of esu_beam and $(DESIGN_NAME) agree but for their headers and names"

partition-abstract-fault: $(BUILD)/esu_beam/handoff/esu_beam.lef $(HANDOFF)/$(DESIGN_NAME).lef
	mkdir -p $(FAULTS)
	awk '/^ *PIN bc_start/ {pin = 1} pin && /^ *RECT/ && !done {$$2 = $$2 + 0.096; done = 1} {print}' \
	  $(HANDOFF)/$(DESIGN_NAME).lef > $(FAULTS)/pin_moved.lef
	! diff -q <(grep -v '^#' $< | sed 's/\<esu_beam\>/$(DESIGN_NAME)/g') <(grep -v '^#' $(FAULTS)/pin_moved.lef)

# An ECO keeps pins and outline, so its abstract must equal release 1.0's
# but for the header lines; a copy with one pin moved must fail.
.PHONY: eco-abstract eco-abstract-fault
eco-abstract: $(BUILD)/esu/handoff/esu.lef $(RESULTS_DIR)/handoff/esu.lef
	diff <(grep -v '^#' $(BUILD)/esu/handoff/esu.lef) <(grep -v '^#' $(RESULTS_DIR)/handoff/esu.lef)
	@echo "eco-abstract: the abstracts of release 1.0 and of $(RESULTS_NAME) agree but for their headers"

eco-abstract-fault: $(BUILD)/esu_eco/handoff/esu.lef
	mkdir -p $(FAULTS)
	awk '/^ *PIN ref_valid/ {pin = 1} pin && /^ *RECT/ && !done {$$2 = $$2 + 0.1; done = 1} {print}' $< > $(FAULTS)/pin_moved.lef
	! diff -q <(grep -v '^#' $(BUILD)/esu/handoff/esu.lef) <(grep -v '^#' $(FAULTS)/pin_moved.lef)

versions:
	$(TOOL_VERSIONS)

clean:
	rm -rf $(RESULTS_DIR)

FORCE:
