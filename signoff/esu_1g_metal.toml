include = "signoff/esu_1g.limits.toml"
name = "esu_1g_metal"
design = "build/eco7/src/design.json"
patience = 3

# release 1.6: the loss-of-lock status bit as a metal-only ECO on release
# 1.5's final top, on the spare cells that release 1.4 placed
[files]
synth = "build/esu_1g_metal/1_synth.v"
def = "build/esu_1g_metal/6_final.def"
gds = "build/esu_1g_metal/6_final.gds"

[frozen]
start = "build/esu_1g/6_final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "a metal-only change: the masks of the base layers are reused, so every cell, fill cell and clock tree cell keeps its master and place, and the interface stays"

[[rebuilt]]
committed = "handoff/esu_1g_metal/*"
built = "build/esu_1g_metal/handoff/*"

# estimates on the SRAM view: the SRAM views' power scaled with the clock, and
# release 1.4's other power times the clock ratio with 5% for the Vt and
# sizing changes
[[goal]]
figure = "power_mw"
max = 193

# release 1.1's lock detector bound: LOCKED again within 512 samples
[[goal]]
figure = "bench_relock_samples"
max = 512

# a metal-only change: no cell added, removed, resized or moved, and only the
# nets that the ECO stage reports as routed again (build/*/6_1_routed_nets.txt)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 27

# the reference input's first stage: the capture registers run on a clock
# buffer of their own one tree level above the leaves, so that at FF they are
# clocked before the mean arrival and the input needs no hold delay; the
# second stage from them gains the same time
[[timing.offset]]
name = ["u_tracker.u_ref_capture.sample_*"]
reason = "reference capture registers clocked one tree level ahead of the leaves (about 45 ps before the port registers' mean at SS, 30 ps at FF), so that the reference input keeps its 278 ps first stage free of hold delay"

[[mode]]
name = "func"
sdc = ["constraints/esu_1g.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/esu_1g.sdc"]

# the release's partition, with its own run's power
[[macro]]
name = "esu_beam_1g"
lef = "build/esu_beam_1g/views/esu_beam_1g.lef"
gds = "build/esu_beam_1g/6_final.gds"
lib = { slow = "build/esu_beam_1g/views/esu_beam_1g_ss.lib", typical = "build/esu_beam_1g/views/esu_beam_1g_tt.lib", fast = "build/esu_beam_1g/views/esu_beam_1g_ff.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0, "g_beam*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched in the layout; the RTL ties scan_out and the partitions' scan_in low, and with scan_en low a partition ignores its scan_in"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "scen_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each through a two-stage synchronizer of its own domain"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "scen_rst_n"]
modes = ["shift"]
reason = "the same reset synchronizers in shift mode, where their stages are also scan flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_command_fifo.write_gray", "u_command_fifo.read_gray", "u_response_fifo.write_gray", "u_response_fifo.read_gray"]
reason = "Gray pointers of the link FIFOs, one bit changing per step"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_scen_control.scen_request", "u_link_scen_control.scen_acknowledge", "u_link_core_control.core_request", "u_link_core_control.core_open"]
reason = "link reset handshake, four-phase request and acknowledge levels, and the core side's open level"

[[crossing]]
scheme = "qualified"
from = ["u_command_fifo.words", "u_response_fifo.words"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between the top's and a partition's clock arrival"

# bump pads: the points of the M9 straps under each 16 um pad
# (written by python3 scripts/bump_sources.py --config flow/esu/config.mk --def build/esu/3_place.def)
[power]
sources.VDD = [["M9", 15.932, 4.515], ["M9", 15.932, 8.515], ["M9", 15.932, 12.515], ["M9", 15.932, 16.515], ["M9", 9.682, 4.515], ["M9", 9.682, 8.515], ["M9", 9.682, 12.515], ["M9", 9.682, 16.515], ["M9", 65.932, 4.515], ["M9", 65.932, 8.515], ["M9", 65.932, 12.515], ["M9", 65.932, 16.515], ["M9", 59.682, 4.515], ["M9", 59.682, 8.515], ["M9", 59.682, 12.515], ["M9", 59.682, 16.515], ["M9", 115.932, 4.515], ["M9", 115.932, 8.515], ["M9", 115.932, 12.515], ["M9", 115.932, 16.515], ["M9", 109.682, 4.515], ["M9", 109.682, 8.515], ["M9", 109.682, 12.515], ["M9", 109.682, 16.515], ["M9", 165.932, 4.515], ["M9", 165.932, 8.515], ["M9", 165.932, 12.515], ["M9", 165.932, 16.515], ["M9", 159.682, 4.515], ["M9", 159.682, 8.515], ["M9", 159.682, 12.515], ["M9", 159.682, 16.515], ["M9", 215.932, 4.515], ["M9", 215.932, 8.515], ["M9", 215.932, 12.515], ["M9", 215.932, 16.515], ["M9", 209.682, 4.515], ["M9", 209.682, 8.515], ["M9", 209.682, 12.515], ["M9", 209.682, 16.515], ["M9", 265.932, 4.515], ["M9", 265.932, 8.515], ["M9", 265.932, 12.515], ["M9", 265.932, 16.515], ["M9", 259.682, 4.515], ["M9", 259.682, 8.515], ["M9", 259.682, 12.515], ["M9", 259.682, 16.515], ["M9", 315.932, 4.515], ["M9", 315.932, 8.515], ["M9", 315.932, 12.515], ["M9", 315.932, 16.515], ["M9", 309.682, 4.515], ["M9", 309.682, 8.515], ["M9", 309.682, 12.515], ["M9", 309.682, 16.515], ["M9", 15.932, 54.515], ["M9", 15.932, 58.515], ["M9", 15.932, 62.515], ["M9", 15.932, 66.515], ["M9", 9.682, 54.515], ["M9", 9.682, 58.515], ["M9", 9.682, 62.515], ["M9", 9.682, 66.515], ["M9", 65.932, 54.515], ["M9", 65.932, 58.515], ["M9", 65.932, 62.515], ["M9", 65.932, 66.515], ["M9", 59.682, 54.515], ["M9", 59.682, 58.515], ["M9", 59.682, 62.515], ["M9", 59.682, 66.515], ["M9", 115.932, 54.515], ["M9", 115.932, 58.515], ["M9", 115.932, 62.515], ["M9", 115.932, 66.515], ["M9", 109.682, 54.515], ["M9", 109.682, 58.515], ["M9", 109.682, 62.515], ["M9", 109.682, 66.515], ["M9", 165.932, 54.515], ["M9", 165.932, 58.515], ["M9", 165.932, 62.515], ["M9", 165.932, 66.515], ["M9", 159.682, 54.515], ["M9", 159.682, 58.515], ["M9", 159.682, 62.515], ["M9", 159.682, 66.515], ["M9", 215.932, 54.515], ["M9", 215.932, 58.515], ["M9", 215.932, 62.515], ["M9", 215.932, 66.515], ["M9", 209.682, 54.515], ["M9", 209.682, 58.515], ["M9", 209.682, 62.515], ["M9", 209.682, 66.515], ["M9", 265.932, 54.515], ["M9", 265.932, 58.515], ["M9", 265.932, 62.515], ["M9", 265.932, 66.515], ["M9", 259.682, 54.515], ["M9", 259.682, 58.515], ["M9", 259.682, 62.515], ["M9", 259.682, 66.515], ["M9", 315.932, 54.515], ["M9", 315.932, 58.515], ["M9", 315.932, 62.515], ["M9", 315.932, 66.515], ["M9", 309.682, 54.515], ["M9", 309.682, 58.515], ["M9", 309.682, 62.515], ["M9", 309.682, 66.515], ["M9", 15.932, 104.515], ["M9", 15.932, 108.515], ["M9", 15.932, 112.515], ["M9", 15.932, 116.515], ["M9", 9.682, 104.515], ["M9", 9.682, 108.515], ["M9", 9.682, 112.515], ["M9", 9.682, 116.515], ["M9", 65.932, 104.515], ["M9", 65.932, 108.515], ["M9", 65.932, 112.515], ["M9", 65.932, 116.515], ["M9", 59.682, 104.515], ["M9", 59.682, 108.515], ["M9", 59.682, 112.515], ["M9", 59.682, 116.515], ["M9", 115.932, 104.515], ["M9", 115.932, 108.515], ["M9", 115.932, 112.515], ["M9", 115.932, 116.515], ["M9", 109.682, 104.515], ["M9", 109.682, 108.515], ["M9", 109.682, 112.515], ["M9", 109.682, 116.515], ["M9", 165.932, 104.515], ["M9", 165.932, 108.515], ["M9", 165.932, 112.515], ["M9", 165.932, 116.515], ["M9", 159.682, 104.515], ["M9", 159.682, 108.515], ["M9", 159.682, 112.515], ["M9", 159.682, 116.515], ["M9", 215.932, 104.515], ["M9", 215.932, 108.515], ["M9", 215.932, 112.515], ["M9", 215.932, 116.515], ["M9", 209.682, 104.515], ["M9", 209.682, 108.515], ["M9", 209.682, 112.515], ["M9", 209.682, 116.515], ["M9", 265.932, 104.515], ["M9", 265.932, 108.515], ["M9", 265.932, 112.515], ["M9", 265.932, 116.515], ["M9", 259.682, 104.515], ["M9", 259.682, 108.515], ["M9", 259.682, 112.515], ["M9", 259.682, 116.515], ["M9", 315.932, 104.515], ["M9", 315.932, 108.515], ["M9", 315.932, 112.515], ["M9", 315.932, 116.515], ["M9", 309.682, 104.515], ["M9", 309.682, 108.515], ["M9", 309.682, 112.515], ["M9", 309.682, 116.515], ["M9", 15.932, 154.515], ["M9", 15.932, 158.515], ["M9", 15.932, 162.515], ["M9", 15.932, 166.515], ["M9", 9.682, 154.515], ["M9", 9.682, 158.515], ["M9", 9.682, 162.515], ["M9", 9.682, 166.515], ["M9", 65.932, 154.515], ["M9", 65.932, 158.515], ["M9", 65.932, 162.515], ["M9", 65.932, 166.515], ["M9", 59.682, 154.515], ["M9", 59.682, 158.515], ["M9", 59.682, 162.515], ["M9", 59.682, 166.515], ["M9", 115.932, 154.515], ["M9", 115.932, 158.515], ["M9", 115.932, 162.515], ["M9", 115.932, 166.515], ["M9", 109.682, 154.515], ["M9", 109.682, 158.515], ["M9", 109.682, 162.515], ["M9", 109.682, 166.515], ["M9", 165.932, 154.515], ["M9", 165.932, 158.515], ["M9", 165.932, 162.515], ["M9", 165.932, 166.515], ["M9", 159.682, 154.515], ["M9", 159.682, 158.515], ["M9", 159.682, 162.515], ["M9", 159.682, 166.515], ["M9", 215.932, 154.515], ["M9", 215.932, 158.515], ["M9", 215.932, 162.515], ["M9", 215.932, 166.515], ["M9", 209.682, 154.515], ["M9", 209.682, 158.515], ["M9", 209.682, 162.515], ["M9", 209.682, 166.515], ["M9", 265.932, 154.515], ["M9", 265.932, 158.515], ["M9", 265.932, 162.515], ["M9", 265.932, 166.515], ["M9", 259.682, 154.515], ["M9", 259.682, 158.515], ["M9", 259.682, 162.515], ["M9", 259.682, 166.515], ["M9", 315.932, 154.515], ["M9", 315.932, 158.515], ["M9", 315.932, 162.515], ["M9", 315.932, 166.515], ["M9", 309.682, 154.515], ["M9", 309.682, 158.515], ["M9", 309.682, 162.515], ["M9", 309.682, 166.515], ["M9", 15.932, 204.515], ["M9", 15.932, 208.515], ["M9", 15.932, 212.515], ["M9", 15.932, 216.515], ["M9", 9.682, 204.515], ["M9", 9.682, 208.515], ["M9", 9.682, 212.515], ["M9", 9.682, 216.515], ["M9", 65.932, 204.515], ["M9", 65.932, 208.515], ["M9", 65.932, 212.515], ["M9", 65.932, 216.515], ["M9", 59.682, 204.515], ["M9", 59.682, 208.515], ["M9", 59.682, 212.515], ["M9", 59.682, 216.515], ["M9", 115.932, 204.515], ["M9", 115.932, 208.515], ["M9", 115.932, 212.515], ["M9", 115.932, 216.515], ["M9", 109.682, 204.515], ["M9", 109.682, 208.515], ["M9", 109.682, 212.515], ["M9", 109.682, 216.515], ["M9", 165.932, 204.515], ["M9", 165.932, 208.515], ["M9", 165.932, 212.515], ["M9", 165.932, 216.515], ["M9", 159.682, 204.515], ["M9", 159.682, 208.515], ["M9", 159.682, 212.515], ["M9", 159.682, 216.515], ["M9", 215.932, 204.515], ["M9", 215.932, 208.515], ["M9", 215.932, 212.515], ["M9", 215.932, 216.515], ["M9", 209.682, 204.515], ["M9", 209.682, 208.515], ["M9", 209.682, 212.515], ["M9", 209.682, 216.515], ["M9", 265.932, 204.515], ["M9", 265.932, 208.515], ["M9", 265.932, 212.515], ["M9", 265.932, 216.515], ["M9", 259.682, 204.515], ["M9", 259.682, 208.515], ["M9", 259.682, 212.515], ["M9", 259.682, 216.515], ["M9", 315.932, 204.515], ["M9", 315.932, 208.515], ["M9", 315.932, 212.515], ["M9", 315.932, 216.515], ["M9", 309.682, 204.515], ["M9", 309.682, 208.515], ["M9", 309.682, 212.515], ["M9", 309.682, 216.515], ["M9", 15.932, 254.515], ["M9", 15.932, 258.515], ["M9", 15.932, 262.515], ["M9", 15.932, 266.515], ["M9", 9.682, 254.515], ["M9", 9.682, 258.515], ["M9", 9.682, 262.515], ["M9", 9.682, 266.515], ["M9", 65.932, 254.515], ["M9", 65.932, 258.515], ["M9", 65.932, 262.515], ["M9", 65.932, 266.515], ["M9", 59.682, 254.515], ["M9", 59.682, 258.515], ["M9", 59.682, 262.515], ["M9", 59.682, 266.515], ["M9", 115.932, 254.515], ["M9", 115.932, 258.515], ["M9", 115.932, 262.515], ["M9", 115.932, 266.515], ["M9", 109.682, 254.515], ["M9", 109.682, 258.515], ["M9", 109.682, 262.515], ["M9", 109.682, 266.515], ["M9", 165.932, 254.515], ["M9", 165.932, 258.515], ["M9", 165.932, 262.515], ["M9", 165.932, 266.515], ["M9", 159.682, 254.515], ["M9", 159.682, 258.515], ["M9", 159.682, 262.515], ["M9", 159.682, 266.515], ["M9", 215.932, 254.515], ["M9", 215.932, 258.515], ["M9", 215.932, 262.515], ["M9", 215.932, 266.515], ["M9", 209.682, 254.515], ["M9", 209.682, 258.515], ["M9", 209.682, 262.515], ["M9", 209.682, 266.515], ["M9", 265.932, 254.515], ["M9", 265.932, 258.515], ["M9", 265.932, 262.515], ["M9", 265.932, 266.515], ["M9", 259.682, 254.515], ["M9", 259.682, 258.515], ["M9", 259.682, 262.515], ["M9", 259.682, 266.515], ["M9", 315.932, 254.515], ["M9", 315.932, 258.515], ["M9", 315.932, 262.515], ["M9", 315.932, 266.515], ["M9", 309.682, 254.515], ["M9", 309.682, 258.515], ["M9", 309.682, 262.515], ["M9", 309.682, 266.515], ["M9", 15.932, 304.515], ["M9", 15.932, 308.515], ["M9", 15.932, 312.515], ["M9", 15.932, 316.515], ["M9", 9.682, 304.515], ["M9", 9.682, 308.515], ["M9", 9.682, 312.515], ["M9", 9.682, 316.515], ["M9", 65.932, 304.515], ["M9", 65.932, 308.515], ["M9", 65.932, 312.515], ["M9", 65.932, 316.515], ["M9", 59.682, 304.515], ["M9", 59.682, 308.515], ["M9", 59.682, 312.515], ["M9", 59.682, 316.515], ["M9", 115.932, 304.515], ["M9", 115.932, 308.515], ["M9", 115.932, 312.515], ["M9", 115.932, 316.515], ["M9", 109.682, 304.515], ["M9", 109.682, 308.515], ["M9", 109.682, 312.515], ["M9", 109.682, 316.515], ["M9", 165.932, 304.515], ["M9", 165.932, 308.515], ["M9", 165.932, 312.515], ["M9", 165.932, 316.515], ["M9", 159.682, 304.515], ["M9", 159.682, 308.515], ["M9", 159.682, 312.515], ["M9", 159.682, 316.515], ["M9", 215.932, 304.515], ["M9", 215.932, 308.515], ["M9", 215.932, 312.515], ["M9", 215.932, 316.515], ["M9", 209.682, 304.515], ["M9", 209.682, 308.515], ["M9", 209.682, 312.515], ["M9", 209.682, 316.515], ["M9", 265.932, 304.515], ["M9", 265.932, 308.515], ["M9", 265.932, 312.515], ["M9", 265.932, 316.515], ["M9", 259.682, 304.515], ["M9", 259.682, 308.515], ["M9", 259.682, 312.515], ["M9", 259.682, 316.515], ["M9", 315.932, 304.515], ["M9", 315.932, 308.515], ["M9", 315.932, 312.515], ["M9", 315.932, 316.515], ["M9", 309.682, 304.515], ["M9", 309.682, 308.515], ["M9", 309.682, 312.515], ["M9", 309.682, 316.515]]
sources.VSS = [["M9", 37.807, 29.515], ["M9", 37.807, 33.515], ["M9", 37.807, 37.515], ["M9", 37.807, 41.515], ["M9", 31.557, 29.515], ["M9", 31.557, 33.515], ["M9", 31.557, 37.515], ["M9", 31.557, 41.515], ["M9", 87.807, 29.515], ["M9", 87.807, 33.515], ["M9", 87.807, 37.515], ["M9", 87.807, 41.515], ["M9", 81.557, 29.515], ["M9", 81.557, 33.515], ["M9", 81.557, 37.515], ["M9", 81.557, 41.515], ["M9", 137.807, 29.515], ["M9", 137.807, 33.515], ["M9", 137.807, 37.515], ["M9", 137.807, 41.515], ["M9", 131.557, 29.515], ["M9", 131.557, 33.515], ["M9", 131.557, 37.515], ["M9", 131.557, 41.515], ["M9", 187.807, 29.515], ["M9", 187.807, 33.515], ["M9", 187.807, 37.515], ["M9", 187.807, 41.515], ["M9", 181.557, 29.515], ["M9", 181.557, 33.515], ["M9", 181.557, 37.515], ["M9", 181.557, 41.515], ["M9", 237.807, 29.515], ["M9", 237.807, 33.515], ["M9", 237.807, 37.515], ["M9", 237.807, 41.515], ["M9", 231.557, 29.515], ["M9", 231.557, 33.515], ["M9", 231.557, 37.515], ["M9", 231.557, 41.515], ["M9", 287.807, 29.515], ["M9", 287.807, 33.515], ["M9", 287.807, 37.515], ["M9", 287.807, 41.515], ["M9", 281.557, 29.515], ["M9", 281.557, 33.515], ["M9", 281.557, 37.515], ["M9", 281.557, 41.515], ["M9", 337.807, 29.515], ["M9", 337.807, 33.515], ["M9", 337.807, 37.515], ["M9", 337.807, 41.515], ["M9", 331.557, 29.515], ["M9", 331.557, 33.515], ["M9", 331.557, 37.515], ["M9", 331.557, 41.515], ["M9", 37.807, 79.515], ["M9", 37.807, 83.515], ["M9", 37.807, 87.515], ["M9", 37.807, 91.515], ["M9", 31.557, 79.515], ["M9", 31.557, 83.515], ["M9", 31.557, 87.515], ["M9", 31.557, 91.515], ["M9", 87.807, 79.515], ["M9", 87.807, 83.515], ["M9", 87.807, 87.515], ["M9", 87.807, 91.515], ["M9", 81.557, 79.515], ["M9", 81.557, 83.515], ["M9", 81.557, 87.515], ["M9", 81.557, 91.515], ["M9", 137.807, 79.515], ["M9", 137.807, 83.515], ["M9", 137.807, 87.515], ["M9", 137.807, 91.515], ["M9", 131.557, 79.515], ["M9", 131.557, 83.515], ["M9", 131.557, 87.515], ["M9", 131.557, 91.515], ["M9", 187.807, 79.515], ["M9", 187.807, 83.515], ["M9", 187.807, 87.515], ["M9", 187.807, 91.515], ["M9", 181.557, 79.515], ["M9", 181.557, 83.515], ["M9", 181.557, 87.515], ["M9", 181.557, 91.515], ["M9", 237.807, 79.515], ["M9", 237.807, 83.515], ["M9", 237.807, 87.515], ["M9", 237.807, 91.515], ["M9", 231.557, 79.515], ["M9", 231.557, 83.515], ["M9", 231.557, 87.515], ["M9", 231.557, 91.515], ["M9", 287.807, 79.515], ["M9", 287.807, 83.515], ["M9", 287.807, 87.515], ["M9", 287.807, 91.515], ["M9", 281.557, 79.515], ["M9", 281.557, 83.515], ["M9", 281.557, 87.515], ["M9", 281.557, 91.515], ["M9", 337.807, 79.515], ["M9", 337.807, 83.515], ["M9", 337.807, 87.515], ["M9", 337.807, 91.515], ["M9", 331.557, 79.515], ["M9", 331.557, 83.515], ["M9", 331.557, 87.515], ["M9", 331.557, 91.515], ["M9", 37.807, 129.515], ["M9", 37.807, 133.515], ["M9", 37.807, 137.515], ["M9", 37.807, 141.515], ["M9", 31.557, 129.515], ["M9", 31.557, 133.515], ["M9", 31.557, 137.515], ["M9", 31.557, 141.515], ["M9", 87.807, 129.515], ["M9", 87.807, 133.515], ["M9", 87.807, 137.515], ["M9", 87.807, 141.515], ["M9", 81.557, 129.515], ["M9", 81.557, 133.515], ["M9", 81.557, 137.515], ["M9", 81.557, 141.515], ["M9", 137.807, 129.515], ["M9", 137.807, 133.515], ["M9", 137.807, 137.515], ["M9", 137.807, 141.515], ["M9", 131.557, 129.515], ["M9", 131.557, 133.515], ["M9", 131.557, 137.515], ["M9", 131.557, 141.515], ["M9", 187.807, 129.515], ["M9", 187.807, 133.515], ["M9", 187.807, 137.515], ["M9", 187.807, 141.515], ["M9", 181.557, 129.515], ["M9", 181.557, 133.515], ["M9", 181.557, 137.515], ["M9", 181.557, 141.515], ["M9", 237.807, 129.515], ["M9", 237.807, 133.515], ["M9", 237.807, 137.515], ["M9", 237.807, 141.515], ["M9", 231.557, 129.515], ["M9", 231.557, 133.515], ["M9", 231.557, 137.515], ["M9", 231.557, 141.515], ["M9", 287.807, 129.515], ["M9", 287.807, 133.515], ["M9", 287.807, 137.515], ["M9", 287.807, 141.515], ["M9", 281.557, 129.515], ["M9", 281.557, 133.515], ["M9", 281.557, 137.515], ["M9", 281.557, 141.515], ["M9", 337.807, 129.515], ["M9", 337.807, 133.515], ["M9", 337.807, 137.515], ["M9", 337.807, 141.515], ["M9", 331.557, 129.515], ["M9", 331.557, 133.515], ["M9", 331.557, 137.515], ["M9", 331.557, 141.515], ["M9", 37.807, 179.515], ["M9", 37.807, 183.515], ["M9", 37.807, 187.515], ["M9", 37.807, 191.515], ["M9", 31.557, 179.515], ["M9", 31.557, 183.515], ["M9", 31.557, 187.515], ["M9", 31.557, 191.515], ["M9", 87.807, 179.515], ["M9", 87.807, 183.515], ["M9", 87.807, 187.515], ["M9", 87.807, 191.515], ["M9", 81.557, 179.515], ["M9", 81.557, 183.515], ["M9", 81.557, 187.515], ["M9", 81.557, 191.515], ["M9", 137.807, 179.515], ["M9", 137.807, 183.515], ["M9", 137.807, 187.515], ["M9", 137.807, 191.515], ["M9", 131.557, 179.515], ["M9", 131.557, 183.515], ["M9", 131.557, 187.515], ["M9", 131.557, 191.515], ["M9", 187.807, 179.515], ["M9", 187.807, 183.515], ["M9", 187.807, 187.515], ["M9", 187.807, 191.515], ["M9", 181.557, 179.515], ["M9", 181.557, 183.515], ["M9", 181.557, 187.515], ["M9", 181.557, 191.515], ["M9", 237.807, 179.515], ["M9", 237.807, 183.515], ["M9", 237.807, 187.515], ["M9", 237.807, 191.515], ["M9", 231.557, 179.515], ["M9", 231.557, 183.515], ["M9", 231.557, 187.515], ["M9", 231.557, 191.515], ["M9", 287.807, 179.515], ["M9", 287.807, 183.515], ["M9", 287.807, 187.515], ["M9", 287.807, 191.515], ["M9", 281.557, 179.515], ["M9", 281.557, 183.515], ["M9", 281.557, 187.515], ["M9", 281.557, 191.515], ["M9", 337.807, 179.515], ["M9", 337.807, 183.515], ["M9", 337.807, 187.515], ["M9", 337.807, 191.515], ["M9", 331.557, 179.515], ["M9", 331.557, 183.515], ["M9", 331.557, 187.515], ["M9", 331.557, 191.515], ["M9", 37.807, 229.515], ["M9", 37.807, 233.515], ["M9", 37.807, 237.515], ["M9", 37.807, 241.515], ["M9", 31.557, 229.515], ["M9", 31.557, 233.515], ["M9", 31.557, 237.515], ["M9", 31.557, 241.515], ["M9", 87.807, 229.515], ["M9", 87.807, 233.515], ["M9", 87.807, 237.515], ["M9", 87.807, 241.515], ["M9", 81.557, 229.515], ["M9", 81.557, 233.515], ["M9", 81.557, 237.515], ["M9", 81.557, 241.515], ["M9", 137.807, 229.515], ["M9", 137.807, 233.515], ["M9", 137.807, 237.515], ["M9", 137.807, 241.515], ["M9", 131.557, 229.515], ["M9", 131.557, 233.515], ["M9", 131.557, 237.515], ["M9", 131.557, 241.515], ["M9", 187.807, 229.515], ["M9", 187.807, 233.515], ["M9", 187.807, 237.515], ["M9", 187.807, 241.515], ["M9", 181.557, 229.515], ["M9", 181.557, 233.515], ["M9", 181.557, 237.515], ["M9", 181.557, 241.515], ["M9", 237.807, 229.515], ["M9", 237.807, 233.515], ["M9", 237.807, 237.515], ["M9", 237.807, 241.515], ["M9", 231.557, 229.515], ["M9", 231.557, 233.515], ["M9", 231.557, 237.515], ["M9", 231.557, 241.515], ["M9", 287.807, 229.515], ["M9", 287.807, 233.515], ["M9", 287.807, 237.515], ["M9", 287.807, 241.515], ["M9", 281.557, 229.515], ["M9", 281.557, 233.515], ["M9", 281.557, 237.515], ["M9", 281.557, 241.515], ["M9", 337.807, 229.515], ["M9", 337.807, 233.515], ["M9", 337.807, 237.515], ["M9", 337.807, 241.515], ["M9", 331.557, 229.515], ["M9", 331.557, 233.515], ["M9", 331.557, 237.515], ["M9", 331.557, 241.515], ["M9", 37.807, 279.515], ["M9", 37.807, 283.515], ["M9", 37.807, 287.515], ["M9", 37.807, 291.515], ["M9", 31.557, 279.515], ["M9", 31.557, 283.515], ["M9", 31.557, 287.515], ["M9", 31.557, 291.515], ["M9", 87.807, 279.515], ["M9", 87.807, 283.515], ["M9", 87.807, 287.515], ["M9", 87.807, 291.515], ["M9", 81.557, 279.515], ["M9", 81.557, 283.515], ["M9", 81.557, 287.515], ["M9", 81.557, 291.515], ["M9", 137.807, 279.515], ["M9", 137.807, 283.515], ["M9", 137.807, 287.515], ["M9", 137.807, 291.515], ["M9", 131.557, 279.515], ["M9", 131.557, 283.515], ["M9", 131.557, 287.515], ["M9", 131.557, 291.515], ["M9", 187.807, 279.515], ["M9", 187.807, 283.515], ["M9", 187.807, 287.515], ["M9", 187.807, 291.515], ["M9", 181.557, 279.515], ["M9", 181.557, 283.515], ["M9", 181.557, 287.515], ["M9", 181.557, 291.515], ["M9", 237.807, 279.515], ["M9", 237.807, 283.515], ["M9", 237.807, 287.515], ["M9", 237.807, 291.515], ["M9", 231.557, 279.515], ["M9", 231.557, 283.515], ["M9", 231.557, 287.515], ["M9", 231.557, 291.515], ["M9", 287.807, 279.515], ["M9", 287.807, 283.515], ["M9", 287.807, 287.515], ["M9", 287.807, 291.515], ["M9", 281.557, 279.515], ["M9", 281.557, 283.515], ["M9", 281.557, 287.515], ["M9", 281.557, 291.515], ["M9", 337.807, 279.515], ["M9", 337.807, 283.515], ["M9", 337.807, 287.515], ["M9", 337.807, 291.515], ["M9", 331.557, 279.515], ["M9", 331.557, 283.515], ["M9", 331.557, 287.515], ["M9", 331.557, 291.515]]
