# PIN BAND
# A band along the block's edges carries no wire but in a hole at each pin,
# on the pin's own layer and as wide as its track, so that the tile's router
# meets each pin straight along its track. The abstract leaves the band to
# the top's router, but for those stubs.
proc pin_band_holes {gap} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set width [expr {[[$block getDieArea] dx] / double($dbu)}]
  set height [expr {[[$block getDieArea] dy] / double($dbu)}]
  set holes {}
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
          set hole [list west [expr {$y0 - $gap}] [expr {$y1 + $gap}]]
        } elseif {$x1 > $width - 0.001} {
          set hole [list east [expr {$y0 - $gap}] [expr {$y1 + $gap}]]
        } elseif {$y0 < 0.001} {
          set hole [list south [expr {$x0 - $gap}] [expr {$x1 + $gap}]]
        } elseif {$y1 > $height - 0.001} {
          set hole [list north [expr {$x0 - $gap}] [expr {$x1 + $gap}]]
        } else {
          error "pin [$bterm getName] is not on the block's edge"
        }
        dict lappend holes [[$box getTechLayer] getName],[lindex $hole 0] [lrange $hole 1 2]
      }
    }
  }
  return $holes
}

# The parts of an interval that no hole covers.
proc pin_band_uncovered {low high cuts} {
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

# The band's closed rectangles on one layer, in microns.
proc pin_band_rects {holes layer band} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set width [expr {[[$block getDieArea] dx] / double($dbu)}]
  set height [expr {[[$block getDieArea] dy] / double($dbu)}]
  set cuts {}
  foreach edge {west east south north} {
    dict set cuts $edge [expr {[dict exists $holes $layer,$edge] ? [dict get $holes $layer,$edge] : {}}]
  }
  set rects {}
  foreach part [pin_band_uncovered 0 $height [dict get $cuts west]] {
    lappend rects [list 0 [lindex $part 0] $band [lindex $part 1]]
  }
  foreach part [pin_band_uncovered 0 $height [dict get $cuts east]] {
    lappend rects [list [expr {$width - $band}] [lindex $part 0] $width [lindex $part 1]]
  }
  foreach part [pin_band_uncovered $band [expr {$width - $band}] [dict get $cuts south]] {
    lappend rects [list [lindex $part 0] 0 [lindex $part 1] $band]
  }
  foreach part [pin_band_uncovered $band [expr {$width - $band}] [dict get $cuts north]] {
    lappend rects [list [lindex $part 0] [expr {$height - $band}] [lindex $part 1] $height]
  }
  return $rects
}
