# CLOCK
create_clock -name clk_ring -period 943 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [get_clocks clk_ring]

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
set ring [at_mean_arrival clk_ring]

# HOLD FROM THE CLOCK PIN
# In shift and capture no register of the top runs on phases 1 to 3, and the
# top counts the tester's ports of those stops from the tile's clock pin.
# That pin is ahead of the tile's registers by the tile's own tree, so a hold
# budget counted from it buys delay that no path needs. Each input holds from
# its true reference, the mean arrival at the registers of its phase. Only
# the chain inputs, which idle in function and have the setup room, keep the
# clock pin's budget. That is the mean arrival ahead of the registers, less
# the 8 ps that the top's port buffer gives at the fast corner. With the
# flow's two corners loaded, the fast corner's arrival is taken, where hold
# is repaired. Before the tree the arrival is 0, and the budget stays at the
# mean.
if {[catch {mean_clock_arrival clk_ring} latency]} {
  set latency [mean_clock_arrival clk_ring fast]
}
set pin_hold [expr {min(0, 8 - $latency)}]

# RING LINKS
# A hop has 913 ps after the setup uncertainty. The upstream tile takes 783 ps
# from its ring register through the select and mux and across its 76 um to
# the far edge, the 12 um channel takes 30 ps, and this tile 100 ps from the pin
# to its ring register with setup. Inputs get 783 + 30 and outputs 30 + 100.
# Every ring input is driven by a ring register of the upstream tile or by a
# wrap register of the top, never sooner than 40 ps after the mean clock
# arrival, and every ring output is held to that 40 ps in turn. The edge
# registers are clocked up to 25 ps after the mean, so a hold budget of zero
# would add hold buffers to the hop itself.
set ring_inputs [get_ports {cw_in_* ccw_in_*}]
set ring_outputs [get_ports {cw_out_* ccw_out_*}]
set_input_delay {*}$ring -max 813 $ring_inputs
set_input_delay {*}$ring -min 40 $ring_inputs
set_output_delay {*}$ring -max 130 $ring_outputs
set_output_delay {*}$ring -min -40 $ring_outputs

# PASS-THROUGH
# The top's 470 ps and about 30 ps of end channel leave 413 ps inside the tile
# at either end of a row. Between two tiles that is 413 + 30 + 413 of 913 ps.
# The bus holds 40 ps at both ends, as the ring links do.
set_input_delay {*}$ring -max 500 [get_ports pt_in*]
set_input_delay {*}$ring -min 40 [get_ports pt_in*]
set_output_delay {*}$ring -max 500 [get_ports pt_out*]
set_output_delay {*}$ring -min -40 [get_ports pt_out*]

# AGENT PORT
# The top's 425 ps and 25 ps of wire, since the outer edge is the block's edge.
set agent_inputs [get_ports {ag_inj_valid ag_inj_dest* ag_inj_type* ag_inj_payload* ag_ej_ready}]
set agent_outputs [get_ports {ag_inj_ready ag_ej_valid ag_ej_src* ag_ej_class ag_ej_payload*}]
set_input_delay {*}$ring -max 450 $agent_inputs

# The injection inputs reach the queue's entries and select with no setup
# room for the clock pin's budget (flat timing missed by up to 11 ps at SS
# with it, at the end columns), and ag_ej_ready reaches the read select of
# the reorder buffer and the credit messages. They hold 30 ps past the mean
# arrival, which covers the spread of the tiles' registers and the top's
# port paths about the mean of a phase (flat timing missed by up to 13 ps in
# shift at FF with 0 ps). The top's test modes miss hold on them at stops 1
# to 3 and 5 to 7 when counted from the clock pin. At 20 ps the tile with
# spares gave those pins hold arcs of up to 88 ps at SS, against 68 ps in
# release 1.2, and the top's misses grew from -99 to -111 ps; at 30 ps they
# are -79 ps at SS and -61 ps at FF.
set_input_delay {*}$ring -min -30 $agent_inputs
set_output_delay {*}$ring -max 450 $agent_outputs
set_output_delay {*}$ring -min 0 $agent_outputs

# CONFIGURATION, EVENTS AND RESET
# The stop's counter bank sits in the middle channel at the tile's inner edge
# and drives and samples the configuration bus from its own flops. 400 ps
# covers those flops, the short wire and the counters' increment select. The reset
# comes from a top flop beside the tile and leaves 613 ps for the reset tree.
set top_inputs [get_ports {cfg_valid cfg_we cfg_addr* cfg_wdata*}]
set top_outputs [get_ports {cfg_rdata* ev_*}]
set_input_delay {*}$ring -max 400 $top_inputs
set_input_delay {*}$ring -min 0 $top_inputs
set_output_delay {*}$ring -max 400 $top_outputs
set_output_delay {*}$ring -min 0 $top_outputs
set_input_delay {*}$ring -max 300 [get_ports rst_n]
set_input_delay {*}$ring -min 0 [get_ports rst_n]

# SCAN
# The scan ports are idle in function. Outputs and scan_en get the share of
# the ring period that the 4 ns scan budget takes of the 10 ns shift period
# (377 ps) and 150 ps of the top's wire, so that the layout buffers scan_en.
# Chain inputs get 283 ps at the top's pins and the same 150 ps, because
# their hold delay from the clock pin costs three times as much at the slow
# corner and needs the rest of the period.
set_input_delay {*}$ring -max 530 [get_ports scan_en]
set_input_delay {*}$ring -max 433 [get_ports scan_in*]
set_input_delay {*}$ring -min $pin_hold [get_ports scan_in*]
set_input_delay {*}$ring -min 0 [get_ports scan_en]
set_output_delay {*}$ring -max 530 [get_ports scan_out*]
set_output_delay {*}$ring -min 0 [get_ports scan_out*]

# STOP NUMBER
# stop_id is tied at the top and never switches, yet it feeds the destination
# compare on the hop. Bound it to one period from the port instead of giving it
# an input delay, which would load a path that never toggles onto the hop.
set_max_delay 943 -ignore_clock_latency -from [get_ports stop_id*]
set_false_path -hold -from [get_ports stop_id*]
