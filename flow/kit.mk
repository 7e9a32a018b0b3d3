# kit: the ASAP7 platform copied without SLVT by scripts/kit_setup.py
export PLATFORM_DIR := $(abspath build/kit)
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT_FLAVORS := RVT LVT

# libraries by corner, RVT first so that it sets the units
library_set = $(foreach vt,$(VT_FLAVORS),$(foreach group,AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz,$(LIB_DIR)/asap7sc7p5t_$(group)))
MACRO_LIB_FILES = $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
export SLOW_LIB_FILES = $(call library_set,SS) $(MACRO_LIB_FILES)
export FAST_LIB_FILES = $(call library_set,FF) $(MACRO_LIB_FILES)
export TYPICAL_LIB_FILES = $(call library_set,TT) $(MACRO_LIB_FILES)
export LIB_FILES = $(SLOW_LIB_FILES)

# physical views
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export PLACE_SITE = asap7sc7p5t
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
export MAKE_TRACKS = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# layout streams: the kit has no layout of the fakeram macros, so they stay empty cells
export KLAYOUT_TECH_FILE = $(PLATFORM_DIR)/KLayout/asap7.lyt
export GDS_FILES = $(foreach vt,R L,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export GDS_ALLOW_EMPTY = fakeram.*

# clock tree cells, LVT for a short insertion delay
export CTS_BUF_LIST ?= BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ROOT_BUF ?= BUFx12_ASAP7_75t_L
export CTS_MEMORY_BUF ?= BUFx12_ASAP7_75t_L

# row fill, in both flavors so that every gap next to an LVT cell can be filled
export FILL_CELLS = $(foreach vt,R L,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) $(foreach size,1 2 4 6 10,DECAPx$(size)_ASAP7_75t_$(vt)))

# cells kept out of synthesis and repair
# DFFHQx4 and DFFLQx4 have Q and no scan twin, and scan flops come in after the floorplan
export DONT_USE_CELLS = DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQNx1_* DHL* DLL*
export SYNTH_DONT_USE_CELLS = $(DONT_USE_CELLS) SDF*
