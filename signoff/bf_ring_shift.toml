include = "signoff/bf_ring.toml"

# SHIFT WORKLOAD
# Run with -D power_mode=shift -D "power_run=test=shift +period_ns=10". The
# bench fills every chain with random bits first, and the power counts the
# 200 shift cycles that it marks. The sign-off command takes a tile's power
# from the tile's whole run, which is the functional one, so each tile is
# given the tile's own shift power here; make ir-sum fails when the two
# differ.
[power]
from_ns = "shift_start_ns"
to_ns = "shift_end_ns"
macro_mw.bf_tile = 2.1629             # the tile's shift run in runs record 027
