# CONTROLLER SHIFT MODE
# Only the controller's chain shifts, on clk_test. scan_tcc_en holds the phase
# gates low, so every other flop has a stopped clock. The chain's four phase
# enables take the falling edge, so scan_tcc_in has half a period to reach
# the first and the last hands on to the synchronizer in half a period. Both
# are timed as they stand, with no exception.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports {scan_en[*]}]
set_case_analysis 1 [get_ports scan_tcc_en]

# CLOCK
create_clock -name clk_test -period 10000 [get_ports clk_test]
set_clock_uncertainty -setup 30 [get_clocks clk_test]
set_clock_uncertainty -hold 8 [get_clocks clk_test]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk_ring clk_reg clk_test}]
set_load 4 [all_outputs]

# PORTS
# The tester drives and strobes every port 4 ns from clk_test.
source /opt/signoff/sdc.tcl
set test [at_mean_arrival clk_test]
set inputs [get_ports {ag_inj_valid* ag_inj_dest* ag_inj_type* ag_inj_payload* ag_ej_ready* pt_in* pt_east_in* rp_req rp_we rp_addr* rp_wdata* scan_in* scan_tcc_in}]
set outputs [all_outputs]
set_input_delay {*}$test -max 4000 $inputs
set_input_delay {*}$test -min 0 $inputs
set_output_delay {*}$test -max 4000 $outputs
set_output_delay {*}$test -min 0 $outputs


# RESETS
# scan_tcc_en masks the ring reset at the divider's synchronizer, but the
# select is built from AND-OR gates in which the timer cannot see that. Bound the
# ring reset to one ring period from the port, with no hold check, as in the
# other modes.
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_ring_n]
set_false_path -hold -from [get_ports rst_ring_n]
