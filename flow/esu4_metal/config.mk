# release 1.6: the loss-of-lock status bit as a metal-only ECO on release
# 1.4's routed top, on the spare cells that release 1.4 placed
include flow/esu4/config.mk
INCLUDED_SETTINGS = flow/esu/config.mk flow/esu4/config.mk
RESULTS_NAME = esu4_metal

# the copy with release 1.4's patches and release 1.6's, and the top's RTL in
# it; its synthesis finds the logic difference and is the equivalence reference
ECO_SOURCE = $(BUILD)/eco6/src
VERILOG_FILES := $(addprefix $(ECO_SOURCE)/,$(filter-out $(PARTITION_RTL),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json)))

# start: release 1.4's final layout, whose cells, fill and clock tree stay
export METAL_ECO_START = $(BUILD)/esu4/6_final.def
METAL_ECO_START_NETLIST = $(BUILD)/esu4/6_final.v
METAL_ECO_RELEASE = esu4

# the touched nets are routed on M2 to M4 alone, so that the masks of M5 and
# above are reused too
export METAL_ECO_TOP_LAYER = M4

# the layout starts from the release's final one, so placement and its checks are not run
ALL_STAGES = final gds final-image views handoff final-census

# power by group against the release
POWER_BEFORE = esu4

# the floorplan check reads the release's floorplan and, as the placed
# layout, the ECO's final one, with the spares that the ECO used
FLOORPLAN_DEF = $(BUILD)/esu4/2_floorplan.def
PLACED_DEF = $(RESULTS_DIR)/6_final.def
USED_SPARES = $(RESULTS_DIR)/spares_used.txt

# the picture of the ECO: the west region around the used spares, in um
ECO_IMAGE_AREA = 0 115 40 205
