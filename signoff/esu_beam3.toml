include = "signoff/esu_beam.limits.toml"
name = "esu_beam3"
design = "build/eco4/src/designs/esu_beam3.json"

# release 1.4: release 1.3's partition with spare cells, from the copy with
# the four patches; outline, macro column, pins and limits are release 1.0's
[files]
synth = "build/esu_beam3/1_synth.v"
def = "build/esu_beam3/6_final.def"
gds = "build/esu_beam3/6_final.gds"

# the start is release 1.3's final partition with its DESIGN line renamed to
# esu_beam3 (make LEVEL=esu_beam3 frozen-start), so that it elaborates under
# this level's name; nothing else in it changes
[frozen]
start = "build/esu_beam3/esu_beam2_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the respin keeps release 1.3's interface: ports, pin positions and order, and outline"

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

[[rebuilt]]
committed = "handoff/esu_beam3/*"
built = "build/esu_beam3/handoff/*"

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

# power on the workload, estimates on the SRAM views (the macros' clock pins
# are charged on every edge they see, and the views have no access energy)
[[goal]]
figure = "power_mw"
max = 21.0

# the power outside the macros must not rise over release 1.0's 7.571 mW;
# the clocked spare flops take about 0.03 mW of the margin
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 7.571
