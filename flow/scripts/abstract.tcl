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

# MEAN CLOCK ARRIVAL
# The tile's port budgets count from the mean arrival of its clock at its
# registers, which the top sets level with its own registers' mean. The
# view's clock tree paths give the tree's span, not that mean, so the mean
# from the clock pin (ps) is written beside the view.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set latency [open $::env(RESULTS_DIR)/$view.latency w]
puts $latency [format %.2f [mean_clock_arrival [get_name [lindex [all_clocks] 0]]]]
close $latency

# ABSTRACT
# Every layer in use is closed over the tile but for its edge band, where
# the tile's own wires are only the stubs from each pin's inner end to the
# band's inner edge, on the pin's layer and track. The abstract closes those
# stubs and leaves the rest of the band to the top's router, which can then
# reach a pin from the layers next to it. The band's routing obstructions
# guided the tile's router only, and are left out.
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
set gap $::env(PIN_BAND_GAP)

# STUBS
set stubs {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x0 [expr {[$box xMin] / double($dbu)}]
      set y0 [expr {[$box yMin] / double($dbu)}]
      set x1 [expr {[$box xMax] / double($dbu)}]
      set y1 [expr {[$box yMax] / double($dbu)}]
      if {$x0 < 0.001} {
        set stub [list $x1 [expr {$y0 - $gap}] $band [expr {$y1 + $gap}]]
      } elseif {$x1 > $width - 0.001} {
        set stub [list [expr {$width - $band}] [expr {$y0 - $gap}] $x0 [expr {$y1 + $gap}]]
      } elseif {$y0 < 0.001} {
        set stub [list [expr {$x0 - $gap}] $y1 [expr {$x1 + $gap}] $band]
      } elseif {$y1 > $height - 0.001} {
        set stub [list [expr {$x0 - $gap}] [expr {$height - $band}] [expr {$x1 + $gap}] $y0]
      } else {
        error "pin [$bterm getName] is not on the block's edge"
      }
      dict lappend stubs [[$box getTechLayer] getName] $stub
    }
  }
}

set closed [format "RECT  %g %g %g %g ;" 0 0 $width $height]
set open [format "RECT  %.3f %.3f %.3f %.3f ;" $band $band [expr {$width - $band}] [expr {$height - $band}]]
set channel [open $lef]
set lines {}
set layer ""
set written 0
foreach line [split [read $channel] \n] {
  regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer
  if {[string trim $line] ne $closed} {
    lappend lines $line
    continue
  }
  lappend lines "     $open"
  if {[dict exists $stubs $layer]} {
    foreach stub [dict get $stubs $layer] {
      lappend lines [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$stub]
      incr written
    }
  }
}
close $channel
if {$written != [tcl::mathop::+ {*}[lmap {name shapes} $stubs {llength $shapes}]]} {
  error "$written of the pins' stubs written: a pin layer of $lef is not closed over the die"
}
set channel [open $lef w]
puts -nonewline $channel [join $lines \n]
close $channel
