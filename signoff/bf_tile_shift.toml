include = "signoff/bf_tile.toml"

# SHIFT WORKLOAD
# Run with -D power_mode=shift -D "power_run=test=shift +period_ns=10". The
# bench fills every chain with random bits first, and the power counts the
# 200 shift cycles that it marks.
[power]
from_ns = "shift_start_ns"
to_ns = "shift_end_ns"
