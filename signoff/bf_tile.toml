include = "signoff/bf_tile.limits.toml"
name = "bf_tile-$power_mode"
design = "designs/bf_tile.json"

# The shift IR workload is signoff/bf_tile_shift.toml, which includes this file:
#   signoff run signoff/bf_tile_shift.toml -D power_mode=shift -D "power_run=test=shift +period_ns=10"
# The bench then runs every clock of the shift at the 10 ns of the mode.
[vars]
power_mode = "func"
power_run = "test=sustained"

[files]
synth = "build/bf_tile/synth/bf_tile.v"
def = "build/bf_tile/results/asap7/bf_tile/base/6_final.def"
gds = "build/bf_tile/results/asap7/bf_tile/base/6_final.gds"

# TILE BENCH
# The top's bench reaches one stop's ring and bus ports only through the
# other stops. The tile's own bench plays the ring around it and checks the
# pass-through bus, the slot reservations and the flow reversal at its pins.
[[extra_bench]]
top = "bf_tile_tb"
files = ["tb/bf_tile_tb.sv"]
plusargs = ["+test=ports"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/bf_tile_func.sdc", "constraints/bf_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bf_tile_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/bf_tile_capture.sdc"]

# PORT BUDGETS IN FUNCTION
# Derived from the hop and the top's port budgets, against the mean clock
# arrival at the tile's registers.
[[timing.port]]
name = ["cw_in_*", "ccw_in_*"]
modes = ["func"]
input_ns = [0.040, 0.813]          # upstream register, select and mux, 76 um across the tile, 12 um of channel; held 40 ps

[[timing.port]]
name = ["cw_out_*", "ccw_out_*"]
modes = ["func"]
output_ns = [0.0, 0.130]           # 12 um of channel, pin to ring register, setup

[[timing.port]]
name = ["pt_in*", "pt_out*"]
modes = ["func"]
input_ns = [0.040, 0.500]          # the top's 470 ps and its end channel; held 40 ps
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["ag_*"]
modes = ["func"]
input_ns = [0.0, 0.450]            # the top's 425 ps and its pin to the outer edge
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["cfg_*", "ev_*"]
modes = ["func"]
input_ns = [0.0, 0.400]            # the register port and counters in the middle channel
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.300]            # a top flop beside the tile

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.433]            # 30% of the ring period at the top's pins and the top's wire
output_ns = [0.0, 0.530]           # 40% of the ring period, as 4 ns of the shift period, and the top's wire

# PORT BUDGETS IN TEST
# A neighbour on the next phase leaves 2.5 ns, so the functional budgets count
# from 7.5 ns after the tile's own edge. Tester ports are 4 ns at the top.
[[timing.port]]
name = ["cw_in_*", "ccw_in_*"]
modes = ["shift", "capture"]
input_ns = [0.040, 8.313]

[[timing.port]]
name = ["cw_out_*", "ccw_out_*"]
modes = ["shift", "capture"]
output_ns = [0.0, 7.630]

[[timing.port]]
name = ["pt_in*", "pt_out*"]
modes = ["shift", "capture"]
input_ns = [0.040, 8.000]
output_ns = [0.0, 8.000]

[[timing.port]]
name = ["cfg_*", "ev_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 7.900]
output_ns = [0.0, 7.900]

[[timing.port]]
name = ["rst_n"]
modes = ["shift", "capture"]
input_ns = [0.0, 7.800]

[[timing.port]]
name = ["ag_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 4.025]
output_ns = [0.0, 4.025]

[[timing.port]]
name = ["scan_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 4.150]
output_ns = [0.0, 4.150]

# DRIVERS AND LOADS
[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# UNUSED BITS OF THE REGISTER BUS
[[allow]]
what = "unread_input"
names = ["cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the widest tile register holds 12 bits; the top's counters use the whole 32-bit write bus"

[[allow]]
what = "constant_output"
names = ["cfg_rdata[12]", "cfg_rdata[13]", "cfg_rdata[14]", "cfg_rdata[15]", "cfg_rdata[16]", "cfg_rdata[17]", "cfg_rdata[18]", "cfg_rdata[19]", "cfg_rdata[20]", "cfg_rdata[21]", "cfg_rdata[22]", "cfg_rdata[23]", "cfg_rdata[24]", "cfg_rdata[25]", "cfg_rdata[26]", "cfg_rdata[27]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[30]", "cfg_rdata[31]"]
reason = "read data above the widest tile register is tied low, so the top's 32-bit read bus stays whole"

# CROSSINGS
[[crossing]]
scheme = "static"
from = ["stop_id"]
reason = "tied to the stop's number at the top, so it never switches"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into the tile's 16 chains after the floorplan"

# POWER
# The tile is fed over its M6 supply pins.
[power]
mode = "$power_mode"
workload = "$power_run"
