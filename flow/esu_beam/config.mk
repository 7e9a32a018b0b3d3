export DESIGN_NAME = esu_beam
MACROS = fakeram_256x64 fakeram7_256x32

# synthesis
export SYNTH_EFFORT = medium

# floorplan: 1:2 outline at 53% starting utilization (cells, taps and macros over the core)
export DIE_AREA = 0 0 73.386 144.72
export CORE_AREA = 1.08 1.08 72.306 143.64
export CORE_UTILIZATION_TARGET = 53
export CORE_UTILIZATION_TOLERANCE = 3

# macros: one column on the east edge, pins facing west
export MACRO_ORIENTATION = R0
export MACRO_COLUMN_GAP = 0.54
export MACRO_PLACE_HALO = 2.16 1.08
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_DISTANCE = 25

# pins: inputs and status south, outputs north, west of the macro column
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PIN_SOUTH = bc_* status* scan_en scan_in*
export PIN_SOUTH_MIDDLE = core_clk rst_n
export PIN_NORTH = out_i* out_q* scan_out*

# power grid: M1 and M2 rails, M5 and M6 straps, M7 straps as supply pins
export PDN_TCL = flow/esu_beam/pdn.tcl
export PDN_PIN_LAYER = M7

# scan: two chains stitched by placement, the west and the east half of the flops
export SCAN_CHAINS = 2
export SCAN_CHAIN_CLOCKS = core_clk core_clk
export SCAN_SPLIT = columns
export SCAN_BAND = 10.8

# placement
export PLACE_DENSITY = 0.62
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# clock tree, with the memories on the register tree, in ps
export CTS_MAX_SKEW = 20
export CTS_MAX_SLEW = 60
export CTS_REGISTER_TREE_MACROS = fakeram*

# timing repair, and the largest miss at global route that detailed routing accepts, in ps
export SETUP_SLACK_MARGIN = 15
export HOLD_SLACK_MARGIN = 8
export ROUTE_SLACK_TOLERANCE = 20
