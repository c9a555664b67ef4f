source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).odb

# The views are written from the level's SDC without its driving cells,
# because a driving cell on the clock port would be counted into every arc.
set source [open $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).sdc]
set constraints [open $::env(OBJECTS_DIR)/abstract.sdc w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell*" $line]} {
    puts $constraints $line
  }
}
close $source
close $constraints
read_sdc $::env(OBJECTS_DIR)/abstract.sdc
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# One corner is loaded in each session, so that each view holds its own
# corner's delays.
set view $::env(DESIGN_NAME)_$::env(ABSTRACT_VIEW)
write_timing_model -library_name $view -cell_name $::env(DESIGN_NAME) $::env(RESULTS_DIR)/$view.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
