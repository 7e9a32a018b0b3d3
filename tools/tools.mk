# team tools
SYNTHESIS := gatesyn
LAYOUT := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

# stage commands used by the Makefile
RUN_SYNTHESIS = $(SYNTHESIS) tools/synth.tcl
RUN_LAYOUT = $(LAYOUT) -exit -no_init -no_splash -threads $(NUM_CORES)
TOOL_VERSIONS = $(SYNTHESIS) --version; $(LAYOUT) --version; $(SIMULATOR) --version; $(EQUIVALENCE) --version

# options and settings of the layout tool's own that the flow's scripts take from the environment
export CTS_TOOL_ARGS = -max_skew $(CTS_MAX_SKEW) -max_slew $(CTS_MAX_SLEW)
export LAYOUT_TOOL_SETUP = tools/layout_setup.tcl

# own checks on a level's netlists
RUN_EQUIVALENCE = tools/equivalence.sh
RUN_SCAN_FLUSH = tools/scan_flush.sh
RUN_RESET_SIM = tools/reset_sim.sh
