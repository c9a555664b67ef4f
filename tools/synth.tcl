# SETTINGS FROM MAKE
set top       $::env(SYNTH_TOP)
set out       $::env(SYNTH_OUT)
set platform  $::env(SYNTH_PLATFORM_DIR)
file mkdir $out

set_thread_count $::env(NUM_CORES)

# LIBRARIES
read_liberty {*}$::env(SYNTH_LIBS)
read_lef -tech $::env(SYNTH_TECH_LEF)
read_lef -library {*}$::env(SYNTH_CELL_LEFS)
flow_source $platform/setRC.tcl

# Every flop must have a scan twin, because the swap to SDFH happens after
# the floorplan. DFFHQx4, the async and low-active flops and the latches have none.
set_dont_use [concat $::env(SYNTH_DONT_USE) {DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHLx* DLLx* SDF* ICG*}]
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# SOURCES
set blackbox_args {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend blackbox_args -blackbox $module
}
read_rtl -top $top {*}$blackbox_args {*}$::env(SYNTH_SOURCES)

# REGISTERS
# The sign-off RTL check pairs registers by name, so constant, equal and
# complementary registers stay and keep their polarity.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# KIT-CELL WRAPPERS
foreach module {bf_clock_gate bf_clock_mux bf_clock_phase_gate bf_tap_buffer bf_sync* bf_reset_sync} {
  set wrappers [get_cells -hierarchical -quiet -filter "ref_name =~ $module"]
  if {[llength $wrappers] > 0} {
    set_dont_touch $wrappers
  }
}

# BUILD
synthesize -effort medium -stages $out/stages

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_wns > $out/wns.txt

# NETLIST AND REFERENCE
write_netlist $out/$top.v
write_reference -findings $out/reference.found $out/reference.v
