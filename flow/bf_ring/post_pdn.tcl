# M7 STRAPS OUT
# Only the straps go. The vias that they placed stay, stacked from M6 to M8.
# M7 allows rectangles alone, and the M7 parts of a stack's two vias differ
# in length, so each stack gets one M7 pad over both of them.
proc m7_part {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach part [$via getBoxes] {
    set layer [$part getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq "M7"} {
      return [list [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
    }
  }
  return {}
}

proc overlap {a b} {
  expr {[lindex $a 0] <= [lindex $b 2] && [lindex $b 0] <= [lindex $a 2] && [lindex $a 1] <= [lindex $b 3] && [lindex $b 1] <= [lindex $a 3]}
}

set m7 [[[ord::get_db] getTech] findLayer M7]
set removed 0
set pads 0
foreach name {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
    set parts {}
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set part [m7_part $box]
        if {$part ne ""} {
          lappend parts $part
        }
      } elseif {[[$box getTechLayer] getName] eq "M7"} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }

    # Parts that touch form one stack.
    set stacks {}
    foreach part $parts {
      set merged $part
      set others {}
      foreach stack $stacks {
        if {[overlap $stack $merged]} {
          set merged [list [expr {min([lindex $stack 0], [lindex $merged 0])}] [expr {min([lindex $stack 1], [lindex $merged 1])}] \
            [expr {max([lindex $stack 2], [lindex $merged 2])}] [expr {max([lindex $stack 3], [lindex $merged 3])}]]
        } else {
          lappend others $stack
        }
      }
      set stacks [concat $others [list $merged]]
    }
    foreach stack $stacks {
      odb::dbSBox_create $swire $m7 {*}$stack STRIPE
      incr pads
    }
  }
}
puts "Removed $removed M7 supply shapes, added $pads M7 pads over via stacks"
if {$removed == 0} {
  error "no M7 straps to remove"
}

# EDGE RAILS
# The rails of the strips' outer rows lie on the die's edge, and pdngen gives
# them vias only where a channel's M5 straps run through to the edge. The
# straps over the strips stop at the next rail in, so the outer rows' ground
# current ran along the rail to the nearest channel, up to 45 um away
# (13.3 mV on VSS at the south strip). Under each such strap, a bar on the
# layer above the rail joins the edge rail to that next rail. The straps
# themselves stay clear of the edge, where the agent ports' M5 pins sit.
set block [ord::get_db_block]
set die [$block getDieArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set m5 [[[ord::get_db] getTech] findLayer M5]
set bridges {}
foreach name {VDD VSS} {
  set edges {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getWireShapeType] eq "FOLLOWPIN"} {
        set center [expr {([$box yMin] + [$box yMax]) / 2}]
        set layer [$box getTechLayer]
        if {($center == [$die yMin] || $center == [$die yMax])
            && (![dict exists $edges $center] || [$layer getRoutingLevel] > [[dict get $edges $center] getRoutingLevel])} {
          dict set edges $center $layer
        }
      }
    }
  }

  dict for {edge rail_layer} $edges {
    set inward [expr {$edge == [$die yMin] ? 1 : -1}]
    foreach swire [[$block findNet $name] getSWires] {
      set shapes [$swire getWires]
      foreach strap $shapes {
        if {[$strap isVia] || [$strap getTechLayer] ne $m5 || [$strap getWireShapeType] ne "STRIPE"} {
          continue
        }
        set gap [expr {(($inward > 0 ? [$strap yMin] : [$strap yMax]) - $edge) * $inward}]
        if {$gap <= 0 || $gap > 4 * $row_height} {
          continue
        }

        # Via on the rail next to the edge
        set x [expr {([$strap xMin] + [$strap xMax]) / 2}]
        set nearest {}
        foreach box $shapes {
          if {![$box isVia]} {
            continue
          }
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          lassign [$box getViaXY] box_x box_y
          set distance [expr {($box_y - $edge) * $inward}]
          if {$box_x != $x || [$via getBottomLayer] ne $rail_layer || $distance <= 0 || $distance > $gap + $row_height} {
            continue
          }
          if {$nearest eq "" || $distance < [lindex $nearest 1]} {
            set nearest [list $via $distance $box_y]
          }
        }
        if {$nearest ne ""} {
          lappend bridges [list $swire $x $edge {*}$nearest]
        }
      }
    }
  }
}

# The bars go in once all are found, since each search reads the shapes of
# the whole net.
foreach bridge $bridges {
  lassign $bridge swire x edge via distance rail_y
  odb::dbSBox_create $swire $via $x $edge STRIPE
  foreach part [$via getBoxes] {
    if {[$part getTechLayer] eq [$via getTopLayer]} {
      set bottom [expr {min($edge, $rail_y) + [$part yMin]}]
      set top [expr {max($edge, $rail_y) + [$part yMax]}]
      odb::dbSBox_create $swire [$via getTopLayer] [expr {$x + [$part xMin]}] $bottom [expr {$x + [$part xMax]}] $top STRIPE
    }
  }
}
puts "Edge rails: [llength $bridges] bars to the next rail"
if {[llength $bridges] == 0} {
  error "no bar joins an edge rail"
}
