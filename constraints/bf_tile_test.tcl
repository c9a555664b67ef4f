# CLOCK
create_clock -name clk_sh -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk_sh]
set_clock_uncertainty -hold 8 [get_clocks clk_sh]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set shift [at_mean_arrival clk_sh]

# HOLD FROM THE CLOCK PIN
# The chain inputs hold from the tile's clock pin, and the agent inputs 30 ps
# past the mean arrival, as in function.
set pin_hold [expr {min(0, 8 - [mean_clock_arrival clk_sh])}]

# NEIGHBOUR PORTS
# Ring, pass-through and top ports face a neighbour that may sit on the phase
# before or after this tile's own. Such a path has 2.5 ns from launch to
# capture, so each budget of the functional mode is counted from a launch
# 7.5 ns after this tile's edge, or before a capture 2.5 ns after it.
set phase_offset 7500
set ring_inputs [get_ports {cw_in_* ccw_in_*}]
set ring_outputs [get_ports {cw_out_* ccw_out_*}]
set_input_delay {*}$shift -max [expr {$phase_offset + 813}] $ring_inputs
set_input_delay {*}$shift -min 40 $ring_inputs
set_output_delay {*}$shift -max [expr {$phase_offset + 130}] $ring_outputs
set_output_delay {*}$shift -min -40 $ring_outputs

set_input_delay {*}$shift -max [expr {$phase_offset + 500}] [get_ports pt_in*]
set_input_delay {*}$shift -min 40 [get_ports pt_in*]
set_output_delay {*}$shift -max [expr {$phase_offset + 500}] [get_ports pt_out*]
set_output_delay {*}$shift -min -40 [get_ports pt_out*]

set top_inputs [get_ports {cfg_valid cfg_we cfg_addr* cfg_wdata*}]
set top_outputs [get_ports {cfg_rdata* ev_*}]
set_input_delay {*}$shift -max [expr {$phase_offset + 400}] $top_inputs
set_input_delay {*}$shift -min 0 $top_inputs
set_output_delay {*}$shift -max [expr {$phase_offset + 400}] $top_outputs
set_output_delay {*}$shift -min 0 $top_outputs
set_input_delay {*}$shift -max [expr {$phase_offset + 300}] [get_ports rst_n]
set_input_delay {*}$shift -min 0 [get_ports rst_n]

# TESTER PORTS
# The tester drives and strobes the agent and scan ports 4 ns from the tile's
# own phase at the top's pins. The extra 25 ps and 150 ps are the top's wires.
set agent_inputs [get_ports {ag_inj_valid ag_inj_dest* ag_inj_type* ag_inj_payload* ag_ej_ready}]
set agent_outputs [get_ports {ag_inj_ready ag_ej_valid ag_ej_src* ag_ej_class ag_ej_payload*}]
set_input_delay {*}$shift -max 4025 $agent_inputs
set_input_delay {*}$shift -min -30 $agent_inputs
set_output_delay {*}$shift -max 4025 $agent_outputs
set_output_delay {*}$shift -min 0 $agent_outputs

set_input_delay {*}$shift -max 4150 [get_ports {scan_en scan_in*}]
set_input_delay {*}$shift -min $pin_hold [get_ports scan_in*]
set_input_delay {*}$shift -min 0 [get_ports scan_en]
set_output_delay {*}$shift -max 4150 [get_ports scan_out*]
set_output_delay {*}$shift -min 0 [get_ports scan_out*]

# STOP NUMBER
# stop_id is tied at the top and never switches. It is bounded from the port
# and given no hold check, as in the functional mode.
set_max_delay 10000 -ignore_clock_latency -from [get_ports stop_id*]
set_false_path -hold -from [get_ports stop_id*]
