# team tools
SYNTHESIS := gatesyn
LAYOUT := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

# stage commands used by the Makefile
RUN_SYNTHESIS = $(SYNTHESIS) tools/synth.tcl
RUN_LAYOUT = $(LAYOUT) -exit -no_init -no_splash -threads $(NUM_CORES)
TOOL_VERSIONS = $(SYNTHESIS) --version; $(LAYOUT) --version; $(SIMULATOR) --version; $(EQUIVALENCE) --version
