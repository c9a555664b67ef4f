name,figure,value
bf_ring-func,bench_cycles,8836
bf_ring-func,bench_shift_end_ns,8267.1
bf_ring-func,bench_shift_start_ns,6267.1
bf_ring-func,bench_sustained_end_ns,7622.8
bf_ring-func,bench_sustained_flits_per_stop,0.7708
bf_ring-func,bench_sustained_start_ns,1964.8
bf_ring-func,cell_area_um2,2302.02
bf_ring-func,core_area_um2,76347.6
bf_ring-func,die_area_um2,76347.6
bf_ring-func,excepted_endpoints,326
bf_ring-func,exceptions,22
bf_ring-func,hold_slack_ns,-0.078089
bf_ring-func,max_delays_ns,0.943
bf_ring-func,period_ns,0.943
bf_ring-func,power_mw,92.4615
bf_ring-func,setup_slack_ns,0.031136
bf_ring-func,synth_cells,11488
bf_ring-func,timed_endpoints,39963
bf_ring-func,wire_length_um,299243
bf_ring_fix-func,bench_cycles,8836
bf_ring_fix-func,bench_shift_end_ns,8267.1
bf_ring_fix-func,bench_shift_start_ns,6267.1
bf_ring_fix-func,bench_sustained_end_ns,7622.8
bf_ring_fix-func,bench_sustained_flits_per_stop,0.7708
bf_ring_fix-func,bench_sustained_start_ns,1964.8
bf_ring_fix-func,cell_area_um2,2256.4
bf_ring_fix-func,core_area_um2,76347.6
bf_ring_fix-func,die_area_um2,76347.6
bf_ring_fix-func,excepted_endpoints,336
bf_ring_fix-func,exceptions,23
bf_ring_fix-func,hold_slack_ns,-0.099452
bf_ring_fix-func,max_delays_ns,0.943
bf_ring_fix-func,period_ns,0.943
bf_ring_fix-func,power_mw,94.624
bf_ring_fix-func,setup_slack_ns,0.012016
bf_ring_fix-func,synth_cells,11374
bf_ring_fix-func,timed_endpoints,39827
bf_ring_fix-func,wire_length_um,298339
bf_tile-func,bench_cycles,8836
bf_tile-func,bench_shift_end_ns,8267.1
bf_tile-func,bench_shift_start_ns,6267.1
bf_tile-func,bench_sustained_end_ns,7622.8
bf_tile-func,bench_sustained_flits_per_stop,0.7708
bf_tile-func,bench_sustained_start_ns,1964.8
bf_tile-func,cell_area_um2,3774.19
bf_tile-func,core_area_um2,6979.74
bf_tile-func,die_area_um2,7346.92
bf_tile-func,excepted_endpoints,18
bf_tile-func,exceptions,6
bf_tile-func,hold_slack_ns,0.002233
bf_tile-func,max_delays_ns,10.943
bf_tile-func,period_ns,0.943
bf_tile-func,power_mw,10.255
bf_tile-func,setup_slack_ns,0.007279
bf_tile-func,synth_cells,18637
bf_tile-func,timed_endpoints,37341
bf_tile-func,wire_length_um,170862
