# CLOCKS
create_clock -name clk_ring -period 943 [get_ports clk_ring]
create_clock -name clk_reg -period 5000 [get_ports clk_reg]
create_clock -name clk_test -period 2500 [get_ports clk_test]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk_ring clk_reg clk_test}]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# AGENT PORTS
set ring [at_mean_arrival clk_ring]
set agent_inputs [get_ports {ag_inj_valid* ag_inj_dest* ag_inj_type* ag_inj_payload* ag_ej_ready*}]
set agent_outputs [get_ports {ag_inj_ready* ag_ej_valid* ag_ej_src* ag_ej_class* ag_ej_payload*}]
set_input_delay {*}$ring -max 425 $agent_inputs
set_input_delay {*}$ring -min 0 $agent_inputs
set_output_delay {*}$ring -max 425 $agent_outputs
set_output_delay {*}$ring -min 0 $agent_outputs

# PASS-THROUGH
set_input_delay {*}$ring -max 470 [get_ports {pt_in* pt_east_in*}]
set_input_delay {*}$ring -min 0 [get_ports {pt_in* pt_east_in*}]
set_output_delay {*}$ring -max 470 [get_ports {pt_out* pt_east_out*}]
set_output_delay {*}$ring -min 0 [get_ports {pt_out* pt_east_out*}]

# SCAN PORTS
# The scan ports are idle in function. Chain outputs get the share of the
# ring period that the 4 ns scan budget takes of the 10 ns shift period, so
# that the layout repairs hold on the chains. Chain inputs get 30% of the
# period, which leaves the tiles room for their hold delay.
set_input_delay {*}$ring -max 283 [get_ports scan_in*]
set_input_delay {*}$ring -min 0 [get_ports scan_in*]

# scan_en changes only between shift and capture, where it has 6 ns to reach
# every SE pin of its phase (the test-mode constraints time that). Here it
# gets the whole ring period, so that the layout builds its buffer tree
# without trading it against functional paths.
set_input_delay {*}$ring -max 0 [get_ports scan_en*]
set_input_delay {*}$ring -min 0 [get_ports scan_en*]
set_output_delay {*}$ring -max 377 [get_ports {scan_out* scan_phase_mark}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out* scan_phase_mark}]

# REGISTER PORT
set register [at_mean_arrival clk_reg]
set register_inputs [get_ports {rp_req rp_we rp_addr* rp_wdata*}]
set register_outputs [get_ports {rp_ack rp_rdata*}]
set_input_delay {*}$register -max 2000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 2000 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# CONTROLLER CHAIN
# Same share of the period as the other scan ports.
set test [at_mean_arrival clk_test]
set_input_delay {*}$test -max 1000 [get_ports {scan_tcc_en scan_tcc_in}]
set_input_delay {*}$test -min 0 [get_ports {scan_tcc_en scan_tcc_in}]
set_output_delay {*}$test -max 1000 [get_ports scan_tcc_out]
set_output_delay {*}$test -min 0 [get_ports scan_tcc_out]

# RESETS
# Both resets are asynchronous and reach only two-flop synchronizers (the ring
# reset also the divider's). Bound them to one ring period from the port, and
# drop hold, which has no meaning for an input with no clock.
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_ring_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_ring_n rst_reg_n}]

# REGISTER PORT CROSSINGS
# From clk_reg to the ring clock run only the request flag, which enters a
# two-flop synchronizer, and the held write flag, address and data, which are
# stable from before the flag rises until done is seen. One ring period keeps
# the synchronizer's settling time and lands the held fields ahead of the flag.
# From the ring clock to clk_reg run only done, which enters a two-flop
# synchronizer, and the read data, which is held while done is high. The bound
# is one ring period for the same reasons.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_ring]
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_reg]

# The layout keeps hold on these paths, and on the shift paths of chains that
# join the two domains, because in shift and capture both clocks carry phase
# 0 and the paths are synchronous. The functional mode of sign-off drops hold
# on them in a file of its own.
