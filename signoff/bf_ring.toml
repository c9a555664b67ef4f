include = "signoff/bf_ring.limits.toml"
name = "bf_ring-$power_mode"
design = "design.json"

# The shift IR workload is signoff/bf_ring_shift.toml, which includes this file:
#   signoff run signoff/bf_ring_shift.toml -D power_mode=shift -D "power_run=test=shift +period_ns=10"
# The bench then runs every clock of the shift at the 10 ns of the mode.
[vars]
power_mode = "func"
power_run = "test=sustained"
tile_views = "build/bf_tile/results/asap7/bf_tile/base"

[files]
synth = "build/bf_ring/synth/bf_ring.v"
def = "build/bf_ring/results/asap7/bf_ring/eco/6_final.def"
gds = "build/bf_ring/results/asap7/bf_ring/eco/6_final.gds"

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
# Scan chain ports are idle in function. Outputs are timed at 40% of their
# clock's period, the share that 4 ns takes of the 10 ns shift period, and
# inputs at 30%, which leaves the tiles room for their hold delay. The scan
# enables are held at 0 by case analysis in function and carry their
# budget in the test modes.
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_phase_mark"]
modes = ["func"]
input_ns = [0.0, 0.283]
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
reason = "each reset is released through a two-flop synchronizer in its own domain; the divider's release reaches phase 0 only after the divider restarts; in capture the assertion can reach the ring side, after which the tester reloads every chain"

[[crossing]]
scheme = "static"
from = ["u_stop*.cfg_rdata"]
reason = "each tile ties read-data bits 31 to 12 low, above its widest register, so they never switch"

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
# each column and each row. A column sits over three VSS and VDD pairs of M9
# straps, and each bump feeds the three straps of its own net at three heights
# that span its 16 um pad. The VSS strap at the east edge is fed through the
# M8 mesh.
[power]
mode = "$power_mode"
workload = "$power_run"

[power.sources]
VDD = [
  ["M9", 20.95, 23.68], ["M9", 26.35, 23.68], ["M9", 31.75, 23.68],
  ["M9", 20.95, 28.68], ["M9", 26.35, 28.68], ["M9", 31.75, 28.68],
  ["M9", 20.95, 33.68], ["M9", 26.35, 33.68], ["M9", 31.75, 33.68],
  ["M9", 20.95, 123.68], ["M9", 26.35, 123.68], ["M9", 31.75, 123.68],
  ["M9", 20.95, 128.68], ["M9", 26.35, 128.68], ["M9", 31.75, 128.68],
  ["M9", 20.95, 133.68], ["M9", 26.35, 133.68], ["M9", 31.75, 133.68],
  ["M9", 70.95, 73.68], ["M9", 76.35, 73.68], ["M9", 81.75, 73.68],
  ["M9", 70.95, 78.68], ["M9", 76.35, 78.68], ["M9", 81.75, 78.68],
  ["M9", 70.95, 83.68], ["M9", 76.35, 83.68], ["M9", 81.75, 83.68],
  ["M9", 70.95, 173.68], ["M9", 76.35, 173.68], ["M9", 81.75, 173.68],
  ["M9", 70.95, 178.68], ["M9", 76.35, 178.68], ["M9", 81.75, 178.68],
  ["M9", 70.95, 183.68], ["M9", 76.35, 183.68], ["M9", 81.75, 183.68],
  ["M9", 120.95, 23.68], ["M9", 126.35, 23.68], ["M9", 131.75, 23.68],
  ["M9", 120.95, 28.68], ["M9", 126.35, 28.68], ["M9", 131.75, 28.68],
  ["M9", 120.95, 33.68], ["M9", 126.35, 33.68], ["M9", 131.75, 33.68],
  ["M9", 120.95, 123.68], ["M9", 126.35, 123.68], ["M9", 131.75, 123.68],
  ["M9", 120.95, 128.68], ["M9", 126.35, 128.68], ["M9", 131.75, 128.68],
  ["M9", 120.95, 133.68], ["M9", 126.35, 133.68], ["M9", 131.75, 133.68],
  ["M9", 170.95, 73.68], ["M9", 176.35, 73.68], ["M9", 181.75, 73.68],
  ["M9", 170.95, 78.68], ["M9", 176.35, 78.68], ["M9", 181.75, 78.68],
  ["M9", 170.95, 83.68], ["M9", 176.35, 83.68], ["M9", 181.75, 83.68],
  ["M9", 170.95, 173.68], ["M9", 176.35, 173.68], ["M9", 181.75, 173.68],
  ["M9", 170.95, 178.68], ["M9", 176.35, 178.68], ["M9", 181.75, 178.68],
  ["M9", 170.95, 183.68], ["M9", 176.35, 183.68], ["M9", 181.75, 183.68],
  ["M9", 220.95, 23.68], ["M9", 226.35, 23.68], ["M9", 231.75, 23.68],
  ["M9", 220.95, 28.68], ["M9", 226.35, 28.68], ["M9", 231.75, 28.68],
  ["M9", 220.95, 33.68], ["M9", 226.35, 33.68], ["M9", 231.75, 33.68],
  ["M9", 220.95, 123.68], ["M9", 226.35, 123.68], ["M9", 231.75, 123.68],
  ["M9", 220.95, 128.68], ["M9", 226.35, 128.68], ["M9", 231.75, 128.68],
  ["M9", 220.95, 133.68], ["M9", 226.35, 133.68], ["M9", 231.75, 133.68],
  ["M9", 270.95, 73.68], ["M9", 276.35, 73.68], ["M9", 281.75, 73.68],
  ["M9", 270.95, 78.68], ["M9", 276.35, 78.68], ["M9", 281.75, 78.68],
  ["M9", 270.95, 83.68], ["M9", 276.35, 83.68], ["M9", 281.75, 83.68],
  ["M9", 270.95, 173.68], ["M9", 276.35, 173.68], ["M9", 281.75, 173.68],
  ["M9", 270.95, 178.68], ["M9", 276.35, 178.68], ["M9", 281.75, 178.68],
  ["M9", 270.95, 183.68], ["M9", 276.35, 183.68], ["M9", 281.75, 183.68],
  ["M9", 320.95, 23.68], ["M9", 326.35, 23.68], ["M9", 331.75, 23.68],
  ["M9", 320.95, 28.68], ["M9", 326.35, 28.68], ["M9", 331.75, 28.68],
  ["M9", 320.95, 33.68], ["M9", 326.35, 33.68], ["M9", 331.75, 33.68],
  ["M9", 320.95, 123.68], ["M9", 326.35, 123.68], ["M9", 331.75, 123.68],
  ["M9", 320.95, 128.68], ["M9", 326.35, 128.68], ["M9", 331.75, 128.68],
  ["M9", 320.95, 133.68], ["M9", 326.35, 133.68], ["M9", 331.75, 133.68]
]
VSS = [
  ["M9", 18.25, 73.68], ["M9", 23.65, 73.68], ["M9", 29.05, 73.68],
  ["M9", 18.25, 78.68], ["M9", 23.65, 78.68], ["M9", 29.05, 78.68],
  ["M9", 18.25, 83.68], ["M9", 23.65, 83.68], ["M9", 29.05, 83.68],
  ["M9", 18.25, 173.68], ["M9", 23.65, 173.68], ["M9", 29.05, 173.68],
  ["M9", 18.25, 178.68], ["M9", 23.65, 178.68], ["M9", 29.05, 178.68],
  ["M9", 18.25, 183.68], ["M9", 23.65, 183.68], ["M9", 29.05, 183.68],
  ["M9", 68.25, 23.68], ["M9", 73.65, 23.68], ["M9", 79.05, 23.68],
  ["M9", 68.25, 28.68], ["M9", 73.65, 28.68], ["M9", 79.05, 28.68],
  ["M9", 68.25, 33.68], ["M9", 73.65, 33.68], ["M9", 79.05, 33.68],
  ["M9", 68.25, 123.68], ["M9", 73.65, 123.68], ["M9", 79.05, 123.68],
  ["M9", 68.25, 128.68], ["M9", 73.65, 128.68], ["M9", 79.05, 128.68],
  ["M9", 68.25, 133.68], ["M9", 73.65, 133.68], ["M9", 79.05, 133.68],
  ["M9", 118.25, 73.68], ["M9", 123.65, 73.68], ["M9", 129.05, 73.68],
  ["M9", 118.25, 78.68], ["M9", 123.65, 78.68], ["M9", 129.05, 78.68],
  ["M9", 118.25, 83.68], ["M9", 123.65, 83.68], ["M9", 129.05, 83.68],
  ["M9", 118.25, 173.68], ["M9", 123.65, 173.68], ["M9", 129.05, 173.68],
  ["M9", 118.25, 178.68], ["M9", 123.65, 178.68], ["M9", 129.05, 178.68],
  ["M9", 118.25, 183.68], ["M9", 123.65, 183.68], ["M9", 129.05, 183.68],
  ["M9", 168.25, 23.68], ["M9", 173.65, 23.68], ["M9", 179.05, 23.68],
  ["M9", 168.25, 28.68], ["M9", 173.65, 28.68], ["M9", 179.05, 28.68],
  ["M9", 168.25, 33.68], ["M9", 173.65, 33.68], ["M9", 179.05, 33.68],
  ["M9", 168.25, 123.68], ["M9", 173.65, 123.68], ["M9", 179.05, 123.68],
  ["M9", 168.25, 128.68], ["M9", 173.65, 128.68], ["M9", 179.05, 128.68],
  ["M9", 168.25, 133.68], ["M9", 173.65, 133.68], ["M9", 179.05, 133.68],
  ["M9", 218.25, 73.68], ["M9", 223.65, 73.68], ["M9", 229.05, 73.68],
  ["M9", 218.25, 78.68], ["M9", 223.65, 78.68], ["M9", 229.05, 78.68],
  ["M9", 218.25, 83.68], ["M9", 223.65, 83.68], ["M9", 229.05, 83.68],
  ["M9", 218.25, 173.68], ["M9", 223.65, 173.68], ["M9", 229.05, 173.68],
  ["M9", 218.25, 178.68], ["M9", 223.65, 178.68], ["M9", 229.05, 178.68],
  ["M9", 218.25, 183.68], ["M9", 223.65, 183.68], ["M9", 229.05, 183.68],
  ["M9", 268.25, 23.68], ["M9", 273.65, 23.68], ["M9", 279.05, 23.68],
  ["M9", 268.25, 28.68], ["M9", 273.65, 28.68], ["M9", 279.05, 28.68],
  ["M9", 268.25, 33.68], ["M9", 273.65, 33.68], ["M9", 279.05, 33.68],
  ["M9", 268.25, 123.68], ["M9", 273.65, 123.68], ["M9", 279.05, 123.68],
  ["M9", 268.25, 128.68], ["M9", 273.65, 128.68], ["M9", 279.05, 128.68],
  ["M9", 268.25, 133.68], ["M9", 273.65, 133.68], ["M9", 279.05, 133.68],
  ["M9", 318.25, 73.68], ["M9", 323.65, 73.68], ["M9", 329.05, 73.68],
  ["M9", 318.25, 78.68], ["M9", 323.65, 78.68], ["M9", 329.05, 78.68],
  ["M9", 318.25, 83.68], ["M9", 323.65, 83.68], ["M9", 329.05, 83.68],
  ["M9", 318.25, 173.68], ["M9", 323.65, 173.68], ["M9", 329.05, 173.68],
  ["M9", 318.25, 178.68], ["M9", 323.65, 178.68], ["M9", 329.05, 178.68],
  ["M9", 318.25, 183.68], ["M9", 323.65, 183.68], ["M9", 329.05, 183.68]
]

