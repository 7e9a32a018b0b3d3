include = ["signoff/esu.limits.toml", "signoff/esu.common.toml"]
name = "esu_eco2"
design = "build/eco2/src/design.json"
patience = 3

# release 1.2: the link handshake's power-up rule as a functional ECO on
# release 1.1's routed top, from the copy with both releases' patches
[files]
synth = "build/esu_eco2/1_synth.v"
def = "build/esu_eco2/6_final.def"
gds = "build/esu_eco2/6_final.gds"

# The start is release 1.1's routed top before fill. The ECO removes the
# gates of the handshake's old cone, which scripts/eco_cone.py finds by
# comparing release 1.1's routed netlist with the new synthesized one
# (build/esu_eco2/eco_cone.json), and adds the new cone, repair buffers and
# fill. No register is added, so the clock tree is kept.
[frozen]
start = "build/esu_eco/5_3_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_21572_", "_21574_", "_22378_", "_22380_", "_22383_", "_22385_", "_22388_", "_31693_",
  "_31696_", "_31697_", "_31698_", "_31726_", "_31728_", "_31730_", "_31731_", "_31736_",
  "_31737_", "_31738_", "_31739_", "_31741_", "_31743_", "_31746_", "_31747_", "_31748_",
  "_31749_", "_31750_", "_31812_", "_31813_", "_31815_", "_31817_", "_31819_", "_31821_",
  "_31824_", "_31826_", "_32160_", "_32172_", "_32173_", "rebuffer2741", "rebuffer3330",
  "remap3415", "remap3416", "remap3419"]
reason = "gates of the link handshake's old cone, removed by the ECO and replaced by the new cone"

[[rebuilt]]
committed = "handoff/esu_eco2/*"
built = "build/esu_eco2/handoff/*"

# a small ECO: under 0.5% of the top's 26,673 cells and 2% of its nets
[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "cells_removed"
max = 60

[[goal]]
figure = "nets_rerouted"
max = 500

# release 1.1's lock detector bound: LOCKED again within 512 samples
[[goal]]
figure = "bench_relock_samples"
max = 512

# release 1.1's handshake under release 1.2's bench: the power-up cases
# execute unknown commands from random start states, which gate simulation
# of the synthesized netlist shows; the bench's own run starts from zero and
# does not. The copy lacks the kit's large files, so the build makes the kit
# copy again before it synthesizes.
[[fault]]
patch = "tests/faults/eco2_release_1_1_link.patch"
build = "rm -f build/flow/kit.sum && make LEVEL=esu_eco2 NUM_CORES=8 synth"
needs = ["build/esu_eco2/6_final.v"]
fails = "gatesim"
