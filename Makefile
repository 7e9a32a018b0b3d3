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
export RESULTS_DIR := $(BUILD)/$(DESIGN_NAME)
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

FLOW_SETTINGS := flow/kit.mk flow/$(LEVEL)/config.mk tools/tools.mk
LAYOUT_SCRIPTS := flow/read_liberty.tcl $(wildcard flow/$(LEVEL)/*.tcl)

.PHONY: all kit synth floorplan place image census check-floorplan early versions clean FORCE

all: place image census check-floorplan

# kit without SLVT
kit: $(PLATFORM_DIR)/MANIFEST

$(KIT_SUM): FORCE
	$(call checksum,scripts/kit_setup.py $$(find $(FLOW_HOME)/platforms/asap7 $(PDK_ROOT)/asap7/netlist -type f | sort))

$(PLATFORM_DIR)/MANIFEST: $(KIT_SUM)
	python3 scripts/kit_setup.py $(PLATFORM_DIR)

# synthesis
synth: $(RESULTS_DIR)/1_synth.v

$(SUMS)/synth.sum: $(PLATFORM_DIR)/MANIFEST FORCE
	$(call checksum,$(PLATFORM_DIR)/MANIFEST $(VERILOG_FILES) $(SDC_FILE) tools/synth.tcl $(FLOW_SETTINGS),$(VERILOG_FILES))

$(RESULTS_DIR)/1_synth.v: $(SUMS)/synth.sum
	@mkdir -p $(LOGS)
	$(RUN_SYNTHESIS) 2>&1 | tee $(LOGS)/1_synth.log

# floorplan, macros, pins, power grid and scan flops
floorplan: $(RESULTS_DIR)/2_floorplan.odb

$(SUMS)/floorplan.sum: $(RESULTS_DIR)/1_synth.v FORCE
	$(call checksum,$(PLATFORM_DIR)/MANIFEST $(RESULTS_DIR)/1_synth.v $(SDC_FILE) flow/floorplan.tcl flow/scan_replace.tcl $(LAYOUT_SCRIPTS) $(FLOW_SETTINGS))

$(RESULTS_DIR)/2_floorplan.odb: $(SUMS)/floorplan.sum
	@mkdir -p $(LOGS)
	$(RUN_LAYOUT) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log

# placement and scan chains
place: $(RESULTS_DIR)/3_place.odb

$(SUMS)/place.sum: $(RESULTS_DIR)/2_floorplan.odb FORCE
	$(call checksum,$(RESULTS_DIR)/2_floorplan.def $(RESULTS_DIR)/2_floorplan.v $(SDC_FILE) flow/place.tcl flow/scan_stitch.tcl $(LAYOUT_SCRIPTS) $(FLOW_SETTINGS))

$(RESULTS_DIR)/3_place.odb: $(SUMS)/place.sum
	@mkdir -p $(LOGS)
	$(RUN_LAYOUT) flow/place.tcl 2>&1 | tee $(LOGS)/3_place.log

# picture of the placed partition
image: $(RESULTS_DIR)/3_place.png

$(RESULTS_DIR)/3_place.png: $(RESULTS_DIR)/3_place.odb flow/image.tcl
	IMAGE_DEF=$(RESULTS_DIR)/3_place.def IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash flow/image.tcl 2>&1 | tee $(LOGS)/3_place_image.log

# checks of the placed design
census: $(RESULTS_DIR)/vt_census.txt

$(RESULTS_DIR)/vt_census.txt: $(RESULTS_DIR)/1_synth.v $(RESULTS_DIR)/3_place.odb scripts/vt_census.py
	python3 scripts/vt_census.py $(RESULTS_DIR)/1_synth.v $(RESULTS_DIR)/3_place.def --json $(RESULTS_DIR)/vt_census.json | tee $@.new
	mv $@.new $@

check-floorplan: $(RESULTS_DIR)/3_place.odb
	python3 scripts/check_floorplan.py --config flow/$(LEVEL)/config.mk --lef $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --floorplan $(RESULTS_DIR)/2_floorplan.def --placed $(RESULTS_DIR)/3_place.def

early: $(RESULTS_DIR)/3_place.odb
	signoff run signoff/$(DESIGN_NAME).toml --early $(RESULTS_DIR)/3_place.def

versions:
	$(TOOL_VERSIONS)

clean:
	rm -rf $(RESULTS_DIR)

FORCE:
