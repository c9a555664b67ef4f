include = "signoff/bf_ring.limits.toml"
name = "bf_ring-$power_mode"
design = "design.json"

# The shift IR workload is a variant of this file:
#   signoff run signoff/bf_ring.toml -D power_mode=shift -D "power_run=test=shift +period_ns=10"
# The bench then runs every clock of the shift at the 10 ns of the mode.
[vars]
power_mode = "func"
power_run = "test=sustained"
tile_views = "build/bf_tile/results/asap7/bf_tile/base"

[files]
synth = "build/bf_ring/synth/bf_ring.v"
def = "build/bf_ring/results/asap7/bf_ring/base/6_final.def"
gds = "build/bf_ring/results/asap7/bf_ring/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/bf_ring_func.sdc", "constraints/bf_ring.sdc", "constraints/bf_ring_func_crossings.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bf_ring_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/bf_ring_capture.sdc"]

[[mode]]
name = "tcc_shift"
sdc = ["constraints/bf_ring_tcc_shift.sdc"]

# PORT BUDGETS IN FUNCTION
# Scan chain ports are idle in function. They are timed at 40% of their
# clock's period, the share that 4 ns takes of the 10 ns shift period. The
# scan enables are held at 0 by case analysis in function and carry their
# budget in the test modes.
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_phase_mark"]
modes = ["func"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.377]

[[timing.port]]
name = ["scan_tcc_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# THE STOP TILE
[[macro]]
name = "bf_tile"
lef = "$tile_views/bf_tile.lef"
gds = "build/bf_tile/results/asap7/bf_tile/base/6_final.gds"
lib = { slow = "$tile_views/bf_tile_slow.lib", typical = "$tile_views/bf_tile_typical.lib", fast = "$tile_views/bf_tile_fast.lib" }

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_ring_n", "rst_reg_n"]
modes = ["func"]
reason = "asynchronous inputs, each released through a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_ring_n", "rst_reg_n"]
modes = ["shift", "capture", "tcc_shift"]
reason = "the tester holds both resets steady through shift and capture, and the synchronizer flops sit on scan chains"

[[crossing]]
scheme = "static"
from = ["u_stop*.cfg_rdata"]
reason = "each tile ties read-data bits 31 to 12 low, above its widest register, so they never switch"

[[crossing]]
scheme = "static"
from = ["scan_tcc_in"]
modes = ["shift", "capture"]
reason = "scan_tcc_en is held low in these modes, which masks scan_tcc_in at the divider's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.request*", "u_regport.done*"]
modes = ["func"]
reason = "four-phase handshake between clk_reg and the ring clock, one level each way"

[[crossing]]
scheme = "qualified"
from = ["u_regport.hold_*", "u_regport.read_data*"]
modes = ["func"]
reason = "address, data and write flag are held while the request is high, and read data while done is high"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flops are swapped for scan flops and stitched into six chains after the floorplan"

# POWER
# Bumps at 50 um pitch, seven columns of four, VDD and VSS alternating along
# each column and each row. A column sits over a VSS and VDD pair of M9 straps,
# and each bump feeds its own net's strap at three points that span its 16 um
# pad. The eighth VSS strap, at the east edge, is fed through the M8 mesh.
[power]
mode = "$power_mode"
workload = "$power_run"

[power.sources]
VDD = [
  ["M9", 29.0, 23.68], ["M9", 29.0, 28.68], ["M9", 29.0, 33.68],
  ["M9", 29.0, 123.68], ["M9", 29.0, 128.68], ["M9", 29.0, 133.68],
  ["M9", 79.0, 73.68], ["M9", 79.0, 78.68], ["M9", 79.0, 83.68],
  ["M9", 79.0, 173.68], ["M9", 79.0, 178.68], ["M9", 79.0, 183.68],
  ["M9", 129.0, 23.68], ["M9", 129.0, 28.68], ["M9", 129.0, 33.68],
  ["M9", 129.0, 123.68], ["M9", 129.0, 128.68], ["M9", 129.0, 133.68],
  ["M9", 179.0, 73.68], ["M9", 179.0, 78.68], ["M9", 179.0, 83.68],
  ["M9", 179.0, 173.68], ["M9", 179.0, 178.68], ["M9", 179.0, 183.68],
  ["M9", 229.0, 23.68], ["M9", 229.0, 28.68], ["M9", 229.0, 33.68],
  ["M9", 229.0, 123.68], ["M9", 229.0, 128.68], ["M9", 229.0, 133.68],
  ["M9", 279.0, 73.68], ["M9", 279.0, 78.68], ["M9", 279.0, 83.68],
  ["M9", 279.0, 173.68], ["M9", 279.0, 178.68], ["M9", 279.0, 183.68],
  ["M9", 329.0, 23.68], ["M9", 329.0, 28.68], ["M9", 329.0, 33.68],
  ["M9", 329.0, 123.68], ["M9", 329.0, 128.68], ["M9", 329.0, 133.68]
]
VSS = [
  ["M9", 21.0, 73.68], ["M9", 21.0, 78.68], ["M9", 21.0, 83.68],
  ["M9", 21.0, 173.68], ["M9", 21.0, 178.68], ["M9", 21.0, 183.68],
  ["M9", 71.0, 23.68], ["M9", 71.0, 28.68], ["M9", 71.0, 33.68],
  ["M9", 71.0, 123.68], ["M9", 71.0, 128.68], ["M9", 71.0, 133.68],
  ["M9", 121.0, 73.68], ["M9", 121.0, 78.68], ["M9", 121.0, 83.68],
  ["M9", 121.0, 173.68], ["M9", 121.0, 178.68], ["M9", 121.0, 183.68],
  ["M9", 171.0, 23.68], ["M9", 171.0, 28.68], ["M9", 171.0, 33.68],
  ["M9", 171.0, 123.68], ["M9", 171.0, 128.68], ["M9", 171.0, 133.68],
  ["M9", 221.0, 73.68], ["M9", 221.0, 78.68], ["M9", 221.0, 83.68],
  ["M9", 221.0, 173.68], ["M9", 221.0, 178.68], ["M9", 221.0, 183.68],
  ["M9", 271.0, 23.68], ["M9", 271.0, 28.68], ["M9", 271.0, 33.68],
  ["M9", 271.0, 123.68], ["M9", 271.0, 128.68], ["M9", 271.0, 133.68],
  ["M9", 321.0, 73.68], ["M9", 321.0, 78.68], ["M9", 321.0, 83.68],
  ["M9", 321.0, 173.68], ["M9", 321.0, 178.68], ["M9", 321.0, 183.68]
]
