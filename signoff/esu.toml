include = ["signoff/esu.limits.toml", "signoff/esu.common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/esu/1_synth.v"
def = "build/esu/6_final.def"
gds = "build/esu/6_final.gds"

# hand-off views: abstract, timing views of each corner, constraints of each
# mode and the final Vt census, committed and rebuilt by make
[[rebuilt]]
committed = "handoff/esu/*"
built = "build/esu/handoff/*"

# faults special to this design
[[fault]]
patch = "tests/faults/no_list_clear.patch"
fails = "bench"
