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
set_propagated_clock [all_clocks]

# PARASITICS
# One corner is loaded in each session, so that each view holds its own
# corner's delays. A routed tile is extracted, a placed one estimated.
set view $::env(DESIGN_NAME)_$::env(ABSTRACT_VIEW)
source $::env(LAYER_PARASITICS_FILE)
if {[string match 6_* $::env(ABSTRACT_STAGE)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/$view.spef
  read_spef $::env(OBJECTS_DIR)/$view.spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name $view -cell_name $::env(DESIGN_NAME) $::env(RESULTS_DIR)/$view.lib

# ABSTRACT
# Every layer in use is closed over the tile but for its edge band, where the
# tile's own router kept out except in a hole at each pin. The top's router
# may then use the band to reach the pins, off its tracks too.
# The band's routing obstructions guided the tile's router only, and are
# left out of the abstract.
foreach obstruction [[ord::get_db_block] getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
set lef $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
write_abstract_lef -bloat_occupied_layers $lef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[[$block getDieArea] dx] / double($dbu)}]
set height [expr {[[$block getDieArea] dy] / double($dbu)}]
set band $::env(ABSTRACT_PIN_BAND)
set channel [open $lef]
set text [read $channel]
close $channel
set closed [format "RECT  %g %g %g %g ;" 0 0 $width $height]
set open [format "RECT  %g %g %g %g ;" $band $band [expr {$width - $band}] [expr {$height - $band}]]
if {[string first $closed $text] < 0} {
  error "no layer of $lef is closed over the die"
}
set channel [open $lef w]
puts -nonewline $channel [string map [list $closed $open] $text]
close $channel
