source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_place_timing.rpt

# HOP GROUP
# A hop leaves a stop's ring register and ends at the next stop's, so in the
# tile it is every path to or from a ring port, and at the top every path
# through the tiles' ring pins.
set ring_ports [get_ports -quiet {cw_* ccw_*}]
if {[llength $ring_ports] > 0} {
  group_path -name hop -through $ring_ports
} else {
  group_path -name hop -through [get_pins -quiet {u_stop*/cw_* u_stop*/ccw_*}]
}

# SETUP AT THE SLOW CORNER
report_tns > $report
report_wns >> $report
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# AREA
report_design_area >> $report

# DEF FOR SIGN-OFF AND PICTURES
write_def $::env(RESULTS_DIR)/3_place.def
