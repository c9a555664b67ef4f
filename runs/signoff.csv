name,figure,value
bf_tile-func,bench_cycles,8836
bf_tile-func,bench_sustained_end_ns,7622.8
bf_tile-func,bench_sustained_flits_per_stop,0.7708
bf_tile-func,bench_sustained_start_ns,1964.8
bf_tile-func,cell_area_um2,3827.47
bf_tile-func,core_area_um2,6979.74
bf_tile-func,die_area_um2,7346.92
bf_tile-func,excepted_endpoints,18
bf_tile-func,exceptions,6
bf_tile-func,hold_slack_ns,0.00568
bf_tile-func,max_delays_ns,10.943
bf_tile-func,period_ns,0.943
bf_tile-func,power_mw,10.8337
bf_tile-func,setup_slack_ns,0.00749
bf_tile-func,synth_cells,18637
bf_tile-func,timed_endpoints,37197
bf_tile-func,wire_length_um,171457
