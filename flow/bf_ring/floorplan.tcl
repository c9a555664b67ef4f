set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# TILE ROWS
# The tracks script has already laid the top's M4 to M6 tracks through the
# pins of tiles at these sites.
source $::env(FLOW_DIR)/bf_ring/tile_sites.tcl
foreach site [tile_sites] {
  lassign $site name x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# PINS THAT MEET A TILE
# Agent and pass-through ports sit on the die edge nearest their tile pin,
# on its layer and at its height or position, so they join it straight.
proc tile_pin {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return $iterm
    }
  }
  return NULL
}

proc pin_layer {iterm} {
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        return [$layer getName]
      }
    }
  }
  error "no pin shape on [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set placed {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match ag_* $name] && ![string match pt_* $name]} {
    continue
  }
  set iterm [tile_pin $bterm]
  if {$iterm eq "NULL"} {
    error "port $name meets no tile"
  }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set edges [list [list $x west] [list [expr {$die_width - $x}] east] \
    [list $y south] [list [expr {$die_height - $y}] north]]
  switch [lindex [lsort -real -index 0 $edges] 0 1] {
    west  { set location [list 0.0 $y] }
    east  { set location [list $die_width $y] }
    south { set location [list $x 0.0] }
    north { set location [list $x $die_height] }
  }
  place_pin -pin_name $name -layer [pin_layer $iterm] -location $location -force_to_die_boundary
  lappend placed $name
}

# TILE SCAN PINS
# Scan ports of the tiles' chains enter on M7 at the outer edge of their
# row and run straight across their own tile to its inner edge.
set top_chains $::env(SCAN_FIRST_INDEX)
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> direction index] || $index >= $top_chains} {
    continue
  }
  set iterm [tile_pin $bterm]
  if {$iterm eq "NULL"} {
    error "port $name meets no tile"
  }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {[$box yMin] > 0.5 * $die_height * $dbu ? $die_height : 0.0}]
  place_pin -pin_name $name -layer M7 -location [list $x $y] -force_to_die_boundary
  lappend placed $name
}

# NETS THAT MEET A TILE AT THE EDGE
# Each of these nets runs straight from its pin through its port buffer in
# the strip to the tile pin below, so the repairs leave them alone. The
# pass-through nets on the west and east edges cross the end channels, where
# repairs have room. The tiles' agent inputs hold only from the mean clock
# arrival, so the repairs may add hold delay on their nets.
foreach name $placed {
  if {[string match ag_* $name] && [[$block findBTerm $name] getIoType] eq "INPUT"} {
    continue
  }
  set bterm [$block findBTerm $name]
  lassign [$bterm getFirstPinLocation] placed_pin x y
  if {$y - [$die yMin] < [$die xMax] - $x && $y - [$die yMin] < $x - [$die xMin] \
      || [$die yMax] - $y < [$die xMax] - $x && [$die yMax] - $y < $x - [$die xMin]} {
    [$bterm getNet] setDoNotTouch 1
  }
}

# PINS OF THE MIDDLE CHANNEL
# Clocks, resets, test control and the top's first three chains enter at the
# west end of the channel between the rows, the register port and the other
# three chains at the east end.
proc place_column {names edge bottom top} {
  set die [[ord::get_db_block] getDieArea]
  set x [expr {$edge eq "west" ? 0.0 : double([$die dx]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  set step [expr {($top - $bottom) / ([llength $names] + 1)}]
  set y [expr {$bottom + $step}]
  set index 0
  foreach name $names {
    set layer [expr {$index % 2 == 0 ? "M4" : "M6"}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    set y [expr {$y + $step}]
    incr index
  }
}

set west_names {}
set east_names {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in $placed || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[string match rp_* $name]} {
    lappend east_names $name
  } elseif {[regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> direction index] && $index >= $top_chains + $::env(SCAN_CHAINS) / 2} {
    lappend east_names $name
  } else {
    lappend west_names $name
  }
}
set tile [[$block findInst u_stop0] getMaster]
set tile_height [expr {double([$tile getHeight]) / $dbu}]
set channel_height $::env(RING_CHANNEL_HEIGHT)
set margin $::env(RING_EDGE_MARGIN)
set channel_bottom [expr {$margin + $tile_height}]
set channel_top [expr {$channel_bottom + $channel_height}]
place_column [lsort -dictionary $west_names] west $channel_bottom $channel_top
place_column [lsort -dictionary $east_names] east $channel_bottom $channel_top
