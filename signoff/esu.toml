include = "signoff/esu.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/esu/1_synth.v"
def = "build/esu/6_final.def"
gds = "build/esu/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/esu.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/esu.sdc"]

[[macro]]
name = "esu_beam"
lef = "build/esu_beam/esu_beam.lef"
gds = "build/esu_beam/6_final.gds"
lib = { slow = "build/esu_beam/esu_beam_ss.lib", typical = "build/esu_beam/esu_beam_tt.lib", fast = "build/esu_beam/esu_beam_ff.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched in the layout; the RTL ties scan_out low"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "scen_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each through a two-stage synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_command_fifo.write_gray", "u_command_fifo.read_gray", "u_response_fifo.write_gray", "u_response_fifo.read_gray"]
reason = "Gray pointers of the link FIFOs, one bit changing per step"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_scen_control.scen_request", "u_link_scen_control.scen_acknowledge", "u_link_core_control.core_request"]
reason = "link reset handshake, four-phase request and acknowledge levels"

[[crossing]]
scheme = "qualified"
from = ["u_command_fifo.words", "u_response_fifo.words"]
reason = "FIFO words, read only behind the synchronized write pointer"
