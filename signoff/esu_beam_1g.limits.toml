kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 4.444
macro_mw.fakeram7_256x32 = 2.778

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[goal]]
figure = "bench_beam_msps"
min = 1000

[[goal]]
figure = "die_area_um2"
min = 10620
max = 10621
