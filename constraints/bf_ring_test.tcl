# TEST CLOCK AND SHIFT PHASES
create_clock -name clk_test -period 2500 [get_ports clk_test]

# The Johnson divider gives each phase on one flop output, and the phase gate
# after it is where each generated clock starts. A clock on the flop output
# itself would stop the tree builder.
foreach {phase edges} {0 {1 5 9} 1 {3 7 11} 2 {5 9 13} 3 {7 11 15}} {
  create_generated_clock -name clk_sh$phase -source [get_ports clk_test] -master_clock clk_test \
    -edges $edges [get_pins u_tcc.g_phase*$phase*.u_gate.u_phase_nor/Y]
}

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

# Every port is driven and strobed by the tester 4 ns from the phase of the
# logic behind it: stops p and p+4 on phase p, the top on phase 0.
proc phase_delays {phase inputs outputs {tile ""}} {
  set clock [at_mean_arrival clk_sh$phase]

  # Phases 1 to 3 reach no register of the top, so their mean arrival falls
  # back to the phase gate, 200 ps (FF) to 460 ps (SS) ahead of the tiles.
  # Their ports count from their own tile's clock pin instead, which is still
  # earlier than the tile's registers by the tile's own tree.
  if {$tile ne "" && [lsearch -exact $clock -reference_pin] < 0} {
    lappend clock -reference_pin [get_pins $tile/clk]
  }
  if {[llength $inputs] > 0} {
    set_input_delay {*}$clock -max 4000 $inputs
    set_input_delay {*}$clock -min 0 $inputs
  }
  if {[llength $outputs] > 0} {
    set_output_delay {*}$clock -max 4000 $outputs
    set_output_delay {*}$clock -min 0 $outputs
  }
}

# The bits of one stop in stop-major buses.
proc stop_bits {stop fields} {
  set names {}
  foreach {name width} $fields {
    for {set bit [expr {$stop * $width}]} {$bit < ($stop + 1) * $width} {incr bit} {
      lappend names "$name\[$bit\]"
    }
  }
  return [get_ports $names]
}

# AGENT AND SCAN PORTS OF THE STOPS
for {set stop 0} {$stop < 8} {incr stop} {
  set inputs [stop_bits $stop {ag_inj_valid 1 ag_inj_dest 3 ag_inj_type 2 ag_inj_payload 128 ag_ej_ready 1 scan_in 16}]
  set outputs [stop_bits $stop {ag_inj_ready 1 ag_ej_valid 1 ag_ej_src 3 ag_ej_class 1 ag_ej_payload 128 scan_out 16}]
  phase_delays [expr {$stop % 4}] $inputs $outputs u_stop$stop
}

# SCAN ENABLES
for {set phase 0} {$phase < 4} {incr phase} {
  phase_delays $phase [get_ports "scan_en\[$phase\]"] {} u_stop$phase
}

# PASS-THROUGH
# Each row enters at a phase-0 stop and leaves from a phase-3 stop.
phase_delays 0 [get_ports {pt_in* pt_east_in*}] {}
phase_delays 3 {} [get_ports {pt_out* pt_east_out*}]

# TOP PORTS ON PHASE 0
set top_inputs [get_ports {rp_req rp_we rp_addr* rp_wdata* scan_in[128] scan_in[129] scan_in[130] scan_in[131] scan_in[132] scan_in[133]}]
set top_outputs [get_ports {rp_ack rp_rdata* scan_out[128] scan_out[129] scan_out[130] scan_out[131] scan_out[132] scan_out[133] scan_phase_mark}]
phase_delays 0 $top_inputs $top_outputs

# CONTROLLER CHAIN
set test [at_mean_arrival clk_test]
set_input_delay {*}$test -max 4000 [get_ports scan_tcc_in]
set_input_delay {*}$test -min 0 [get_ports scan_tcc_in]
set_output_delay {*}$test -max 4000 [get_ports scan_tcc_out]
set_output_delay {*}$test -min 0 [get_ports scan_tcc_out]

# The controller's chain shifts only in its own mode, and scan_tcc_en is held
# low here, which masks scan_tcc_in at the first phase enable. The timer
# sees that masking through the enable's select, so scan_tcc_in needs no
# exception.

# scan_tcc_out carries the phase-1 divider flop here, which the tester never
# strobes, so the port is not timed.
set_false_path -to [get_ports scan_tcc_out]

# RESETS
# Both resets are asynchronous and reach only two-flop synchronizers. Bound
# them to one ring period from the port, with no hold check, as in function.
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_ring_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_ring_n rst_reg_n}]
