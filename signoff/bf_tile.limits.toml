# Bellflower-RS stop tile: the specification's limits for one hardened tile
kind = "block"
kit = "asap7"
cells = 48000                      # ceiling: twice the planned 24,000 cells of one tile

[limits]
ir_drop_pct = 0.6                  # the tile's share of 2.4% at the workload's power (3% at 1.25 times)

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["clk_ring"]
modes = ["func"]
period_ns = 0.943                  # 1.06 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_sh*"]
modes = ["shift", "capture"]
period_ns = 10.0                   # 100 MHz shift and capture
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.030]

# OUTLINE
# Frozen with the RTL: 78.192 x 93.96 um, sized from the scanned cells at 49%
# placed so that the routed tile lands near the 52% of the specification.
[[goal]]
figure = "die_area_um2"
max = 7350
