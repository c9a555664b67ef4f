name,figure,value
bf_tile-func,cell_area_um2,3718.28
bf_tile-func,core_area_um2,6979.74
bf_tile-func,die_area_um2,7346.92
bf_tile-func,hold_slack_ns,0.00679
bf_tile-func,period_ns,0.943
bf_tile-func,power_mw,10.1133
bf_tile-func,setup_slack_ns,0.007881
bf_tile-func,wire_length_um,168381
