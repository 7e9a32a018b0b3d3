include = "signoff/esu_beam.limits.toml"
design = "designs/esu_beam.json"

[files]
synth = "build/esu_beam/1_synth.v"
def = "build/esu_beam/6_final.def"
gds = "build/esu_beam/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/esu_beam.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/esu_beam.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/fakeram7_256x32.sv"]

# hand-off views: abstract, timing views of each corner, constraints of each
# mode and the final Vt census, committed and rebuilt by make
[[rebuilt]]
committed = "handoff/esu_beam/*"
built = "build/esu_beam/handoff/*"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched in the layout; the RTL ties scan_out low"

# partition budget: 65% of the period outside, 35% inside
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 65]
output_pct = [0, 65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 65]
output_pct = [0, 65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
