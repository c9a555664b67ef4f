set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set adjustment $::env(END_CHANNEL_ADJUSTMENT)

# END TILES
# At each end one tile of the upper row faces one tile of the lower row
# across the end channel, and the ring's U-turn runs between them.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend tiles $inst
  }
}
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
proc by_x {a b} {
  expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
}
set upper {}
set lower {}
foreach inst $tiles {
  if {[[$inst getBBox] yMin] > $middle} {
    lappend upper $inst
  } else {
    lappend lower $inst
  }
}
set upper [lsort -command by_x $upper]
set lower [lsort -command by_x $lower]

# LANES
# A lane leaves one end tile and reaches the other through at most three
# cells of the top (the wrap-around register and its buffers). Clock and
# reset pins are not followed.
proc reaches {iterm target depth} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} {
    return 0
  }
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    if {$inst eq $target} {
      return 1
    }
    if {$depth == 0 || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[[$load getMTerm] getSigType] eq "CLOCK"} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [reaches $output $target [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

proc lanes {from to} {
  set count 0
  foreach iterm [$from getITerms] {
    if {[$iterm isOutputSignal] && [reaches $iterm $to 3]} {
      incr count
    }
  }
  return $count
}

# VERTICAL TRACKS
proc vertical_tracks {width} {
  set tracks 0
  set low [[[ord::get_db] getTech] findLayer $::env(MIN_ROUTING_LAYER)]
  set high [[[ord::get_db] getTech] findLayer $::env(MAX_ROUTING_LAYER)]
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne "VERTICAL"} {
      continue
    }
    if {[$layer getRoutingLevel] < [$low getRoutingLevel] || [$layer getRoutingLevel] > [$high getRoutingLevel]} {
      continue
    }
    incr tracks [expr {int($width / [$layer getPitch])}]
  }
  return $tracks
}

set failed 0
foreach end {west east} {
  if {$end eq "west"} {
    set top_tile [lindex $upper 0]
    set bottom_tile [lindex $lower 0]
    set width [expr {min([[$top_tile getBBox] xMin], [[$bottom_tile getBBox] xMin]) - [$die xMin]}]
  } else {
    set top_tile [lindex $upper end]
    set bottom_tile [lindex $lower end]
    set width [expr {[$die xMax] - max([[$top_tile getBBox] xMax], [[$bottom_tile getBBox] xMax])}]
  }
  set crossing [expr {[lanes $top_tile $bottom_tile] + [lanes $bottom_tile $top_tile]}]
  set tracks [vertical_tracks $width]
  set usable [expr {int($tracks * (1.0 - $adjustment))}]
  puts [format "End channel %s: %d nets cross between %s and %s, %d vertical tracks, %d usable" \
    $end $crossing [$top_tile getName] [$bottom_tile getName] $tracks $usable]
  if {$crossing == 0 || $crossing > $usable} {
    set failed 1
  }
}
if {$failed} {
  error "an end channel cannot carry the nets that cross it"
}
