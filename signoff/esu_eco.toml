include = ["signoff/esu.limits.toml", "signoff/esu.common.toml"]
name = "esu_eco"
design = "build/eco/src/design.json"
patience = 3

# release 1.1: the lock detector's new rule as a functional ECO on release
# 1.0's routed top, from the patched copy of the sources
[files]
synth = "build/esu_eco/1_synth.v"
def = "build/esu_eco/6_final.def"
gds = "build/esu_eco/6_final.gds"

# The start is release 1.0's routed top before fill. The ECO removes the
# gates of the lock detector's old cone, which scripts/eco_cone.py finds by
# comparing the two synthesized netlists (build/esu_eco/eco_cone.json), and
# adds the new cone, repair buffers and fill. The netlist, the base layers
# and the wires of the touched nets change with the function.
[frozen]
start = "build/esu/5_3_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_31840_", "_31842_", "_31843_", "_31845_", "_31846_", "_31848_", "_31850_", "_31851_",
  "_31852_", "_31854_", "_31857_", "_31861_", "_31864_", "_31866_", "_31962_", "_31964_",
  "_32013_", "_32015_", "_32016_", "_32022_", "_32023_", "_32024_", "_32025_", "_32027_",
  "_32029_", "_32031_", "_32033_", "_32034_", "_32035_", "_32036_", "_32037_", "_32038_",
  "_32039_", "_32113_", "_32114_", "_32115_", "_32116_"]
reason = "gates of the lock detector's old cone, removed by the ECO and replaced by the new cone"

[[rebuilt]]
committed = "handoff/esu_eco/*"
built = "build/esu_eco/handoff/*"

# a small ECO: under 0.5% of the top's 26,665 cells and 2% of its nets
[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "cells_removed"
max = 50

[[goal]]
figure = "nets_rerouted"
max = 500

# the lock detector's bound: LOCKED again within 512 samples
[[goal]]
figure = "bench_relock_samples"
max = 512

[[fault]]
patch = "tests/faults/eco_release_1_0_rule.patch"
fails = "bench"
