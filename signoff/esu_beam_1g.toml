include = "signoff/esu_beam_1g.limits.toml"
name = "esu_beam_1g"
design = "build/eco5/src/designs/esu_beam_1g.json"

# release 1.5: release 1.4's partition as the cell esu_beam_1g with core_clk at
# 1.0 ns, from the grade's copy; laid out anew with spare cells at release
# 1.0's outline, macro column and pins
[files]
synth = "build/esu_beam_1g/1_synth.v"
def = "build/esu_beam_1g/6_final.def"
gds = "build/esu_beam_1g/6_final.gds"

# the start is release 1.4's final partition with its DESIGN line renamed to
# esu_beam_1g (make LEVEL=esu_beam_1g frozen-start), so that it elaborates
# under this level's name; nothing else in it changes
[frozen]
start = "build/esu_beam_1g/esu_beam3_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the speed grade keeps release 1.4's interface (ports, pin positions and order, outline), so that the chip can take either grade on one floorplan"

[[mode]]
name = "func"
sdc = ["constraints/esu_beam_1g.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/esu_beam_1g.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/fakeram7_256x32.sv"]

[[rebuilt]]
committed = "handoff/esu_beam_1g/*"
built = "build/esu_beam_1g/handoff/*"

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
# are charged on every edge they see, and the views have no access energy):
# the SRAM views' power scaled with the clock, and release 1.4's other power
# times the clock ratio with 5% for the Vt and sizing changes
[[goal]]
figure = "power_mw"
max = 22.8

[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 8.83
