# Bellflower-RS ring top: the specification's limits for the top level
kind = "block"
kit = "asap7"
cells = 28000                      # ceiling: twice the planned 14,000 cells of the top's own

[limits]
ir_drop_pct = 1.8                  # the top's share of 2.4% at the workload's power (3% at 1.25 times)

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# CLOCKS
[[timing.clock]]
name = ["clk_ring"]
modes = ["func"]
period_ns = 0.943                  # 1.06 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_reg"]
modes = ["func"]
period_ns = 5.0                    # 200 MHz register port
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_test"]
modes = ["func", "shift", "capture"]
period_ns = 2.5                    # 400 MHz test clock
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_test"]
modes = ["tcc_shift"]
period_ns = 10.0                   # the clock controller's own chain shifts at 100 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_sh*"]
modes = ["shift", "capture"]
period_ns = 10.0                   # four 100 MHz phases, 2.5 ns apart
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.030]

# PORTS
[[timing.port]]
name = ["ag_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["pt_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["rp_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["shift", "capture", "tcc_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]                       # functional ports driven and strobed by the tester
modes = ["shift", "capture", "tcc_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["clk_*"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# THROUGHPUT
[[goal]]
figure = "bench_sustained_flits_per_stop"
min = 0.7                          # least over the eight stops, uniform random traffic

# OUTLINE
# Frozen with the RTL: 371.088 x 205.74 um, four tiles a row and two rows
# with channels of at most 12 um, and a strip of port buffers at the outer edges.
[[goal]]
figure = "die_area_um2"
max = 76350
