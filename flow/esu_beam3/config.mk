# release 1.4: release 1.3's partition as the cell esu_beam3, laid out anew
# with spare cells at release 1.0's outline, macro column and pins
include flow/esu_beam2/config.mk
INCLUDED_SETTINGS = flow/esu_beam/config.mk flow/esu_beam2/config.mk
export DESIGN_NAME = esu_beam3

# the copy with the four patches, and the partition's RTL in it
ECO_SOURCE = $(BUILD)/eco4/src
VERILOG_FILES := $(addprefix $(ECO_SOURCE)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/esu_beam.json))
export RESET_RTL = $(ECO_SOURCE)/rtl
export RESET_TB = $(ECO_SOURCE)/tb/reset

# power by group against release 1.3's partition
POWER_BEFORE = esu_beam2
LEVEL_INPUTS += flow/esu_beam2/pdn.tcl flow/esu_beam2/pins.tcl

# spare cells for metal-only ECOs, added once the scan chains are stitched
PLACE_SCRIPT = flow/place_spares.tcl
export SPARE_CELLS = NAND2xp5_ASAP7_75t_R NOR2xp67_ASAP7_75t_R INVx1_ASAP7_75t_R INVx2_ASAP7_75t_R \
  BUFx2_ASAP7_75t_R AO22x1_ASAP7_75t_R AOI21xp5_ASAP7_75t_R OAI21xp5_ASAP7_75t_R XOR2xp5_ASAP7_75t_R SDFHx1_ASAP7_75t_R
export SPARE_GATE_CELL = ICGx1_ASAP7_75t_R
export SPARE_GATE_EVERY = 4
export SPARE_TIE_LOW = TIELOx1_ASAP7_75t_R
export SPARE_TIE_HIGH = TIEHIx1_ASAP7_75t_R
export SPARE_CLOCKS = core_clk
# A grid of 20 um leaves every row within 13 um of a group, well inside
# the 20 um reach, and gives about 1% of the cells.
export SPARE_PITCH = 20
export SPARE_REACH = 20
export SPARE_REACH_MARGIN = 3
export SPARE_SHARE = 1
export SPARE_SHARE_TOLERANCE = 0.25

# Sign-off's [frozen] start: release 1.3's final partition under this cell's
# name, because the comparison elaborates the start under the level's name.
FROZEN_START = $(BUILD)/esu_beam3/esu_beam2_final.def
.PHONY: frozen-start
frozen-start: $(FROZEN_START)

$(FROZEN_START): $(BUILD)/esu_beam2/6_final.def
	sed 's/^DESIGN esu_beam2 ;$$/DESIGN esu_beam3 ;/' $< > $@
	grep -q '^DESIGN esu_beam3 ;$$' $@
