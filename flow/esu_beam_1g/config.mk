# release 1.5: release 1.4's partition as the cell esu_beam_1g, with core_clk
# at 1.0 ns, laid out anew with spare cells at release 1.0's outline, macro
# column and pins, release 1.3's grid fix and memory clock step
include flow/esu_beam3/config.mk
INCLUDED_SETTINGS = flow/esu_beam/config.mk flow/esu_beam2/config.mk flow/esu_beam3/config.mk
export DESIGN_NAME = esu_beam_1g
export SDC_FILE = constraints/esu_beam_1g.sdc

# the grade's copy, and the partition's RTL in it
ECO_SOURCE = $(BUILD)/eco5/src
VERILOG_FILES := $(addprefix $(ECO_SOURCE)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/esu_beam.json))

# power by group against release 1.4's partition
POWER_BEFORE = esu_beam3
LEVEL_INPUTS += flow/esu_beam3/pins.tcl flow/esu_beam3/macros.tcl

# Sign-off's [frozen] start: release 1.4's final partition under this cell's
# name, because the comparison elaborates the start under the level's name.
FROZEN_START_1G = $(BUILD)/esu_beam_1g/esu_beam3_final.def
frozen-start: $(FROZEN_START_1G)

$(FROZEN_START_1G): $(BUILD)/esu_beam3/6_final.def
	@mkdir -p $(@D)
	sed 's/^DESIGN esu_beam3 ;$$/DESIGN esu_beam_1g ;/' $< > $@
	grep -q '^DESIGN esu_beam_1g ;$$' $@

# four-state reset simulation at the grade's clock
export RESET_PLUSARGS = +period_ns=1.0
