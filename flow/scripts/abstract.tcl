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
# Every layer in use is closed over the tile. Along the edges, a band is left
# open only in a hole around each pin, on the pin's layer and the routing
# layers next to it, so that the top's router reaches the pins from outside,
# by a via where a pin is off its track, and never runs along the tile's own
# wires near its edges, which it cannot see.
set lef $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
write_abstract_lef -bloat_occupied_layers $lef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[[$block getDieArea] dx] / double($dbu)}]
set height [expr {[[$block getDieArea] dy] / double($dbu)}]
set band $::env(ABSTRACT_PIN_BAND)
set gap 0.1

# Pin holes by layer and edge, as intervals along the edge.
set holes {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set level [[$box getTechLayer] getRoutingLevel]
      set x0 [expr {[$box xMin] / double($dbu)}]
      set y0 [expr {[$box yMin] / double($dbu)}]
      set x1 [expr {[$box xMax] / double($dbu)}]
      set y1 [expr {[$box yMax] / double($dbu)}]
      if {$x0 < 0.001} {
        set hole [list west [expr {$y0 - $gap}] [expr {$y1 + $gap}]]
      } elseif {$x1 > $width - 0.001} {
        set hole [list east [expr {$y0 - $gap}] [expr {$y1 + $gap}]]
      } elseif {$y0 < 0.001} {
        set hole [list south [expr {$x0 - $gap}] [expr {$x1 + $gap}]]
      } elseif {$y1 > $height - 0.001} {
        set hole [list north [expr {$x0 - $gap}] [expr {$x1 + $gap}]]
      } else {
        error "pin [$bterm getName] is not on the tile's edge"
      }
      foreach near [list [expr {$level - 1}] $level [expr {$level + 1}]] {
        set near_layer [[[ord::get_db] getTech] findRoutingLayer $near]
        if {$near_layer ne "NULL"} {
          dict lappend holes [$near_layer getName],[lindex $hole 0] [lrange $hole 1 2]
        }
      }
    }
  }
}

# The parts of an interval that no hole covers.
proc uncovered {low high cuts} {
  set parts {}
  set from $low
  foreach cut [lsort -real -index 0 $cuts] {
    lassign $cut start end
    if {$start > $from} {
      lappend parts [list $from [expr {min($start, $high)}]]
    }
    set from [expr {max($from, $end)}]
  }
  if {$from < $high} {
    lappend parts [list $from $high]
  }
  return $parts
}

proc obstruction {layer} {
  upvar holes holes width width height height band band
  set rects [list [list $band $band [expr {$width - $band}] [expr {$height - $band}]]]
  if {[string match M* $layer]} {
    set cuts {}
    foreach edge {west east south north} {
      dict set cuts $edge [expr {[dict exists $holes $layer,$edge] ? [dict get $holes $layer,$edge] : {}}]
    }
    foreach part [uncovered 0 $height [dict get $cuts west]] {
      lappend rects [list 0 [lindex $part 0] $band [lindex $part 1]]
    }
    foreach part [uncovered 0 $height [dict get $cuts east]] {
      lappend rects [list [expr {$width - $band}] [lindex $part 0] $width [lindex $part 1]]
    }
    foreach part [uncovered $band [expr {$width - $band}] [dict get $cuts south]] {
      lappend rects [list [lindex $part 0] 0 [lindex $part 1] $band]
    }
    foreach part [uncovered $band [expr {$width - $band}] [dict get $cuts north]] {
      lappend rects [list [lindex $part 0] [expr {$height - $band}] [lindex $part 1] $height]
    }
  }
  join [lmap rect $rects { format "     RECT  %.4f %.4f %.4f %.4f ;" {*}$rect }] \n
}

set channel [open $lef]
set lines [split [read $channel] \n]
close $channel
set closed [format "RECT  %g %g %g %g ;" 0 0 $width $height]
set layer ""
set replaced 0
set written {}
foreach line $lines {
  if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
    set layer $name
  }
  if {[string trim $line] eq $closed} {
    lappend written [obstruction $layer]
    incr replaced
  } else {
    lappend written $line
  }
}
if {$replaced == 0} {
  error "no layer of $lef is closed over the die"
}
set channel [open $lef w]
puts -nonewline $channel [join $written \n]
close $channel
puts "Abstract: $replaced layers closed but for [dict size $holes] groups of pin holes"
