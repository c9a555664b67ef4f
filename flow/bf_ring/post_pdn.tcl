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

# M5 STRAPS OUT OF THE STRIPS
# The strips' rails are fed from the channels. M5 straps over a tile's width
# in a strip would stand on the tracks of the agent pins below, whose wires
# must leave the tile straight, so they go, with the vias under them.
set tiles {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend tiles [$inst getBBox]
  }
}
set rows_bottom [tcl::mathfunc::min {*}[lmap tile $tiles { $tile yMin }]]
set rows_top [tcl::mathfunc::max {*}[lmap tile $tiles { $tile yMax }]]
proc over_strip {box tiles bottom top} {
  if {[$box yMin] < $top && [$box yMax] > $bottom} {
    return 0
  }
  foreach tile $tiles {
    if {[$box xMin] >= [$tile xMin] && [$box xMax] <= [$tile xMax]} {
      return 1
    }
  }
  return 0
}
set m5_removed 0
set others_removed 0
foreach name {VDD VSS} {
  set net [[ord::get_db_block] findNet $name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [over_strip $box $tiles $rows_bottom $rows_top]} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbSBox_destroy $box
        incr m5_removed
      }
    }
  }

  # Vias and pads that stood on them
  proc on_strap {box straps} {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        return 1
      }
    }
    return 0
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {([$box isVia] || [[$box getTechLayer] getName] in {M3 M4 M6 M7}) && [on_strap $box $straps]} {
        odb::dbSBox_destroy $box
        incr others_removed
      }
    }
  }

  # The grid's pins at the die edge on the straps that went
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set gone 0
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        foreach strap $straps {
          if {[[$box getTechLayer] getName] eq "M5" && $x >= [lindex $strap 0] && $x <= [lindex $strap 2]} {
            set gone 1
          }
        }
      }
      if {$gone} {
        odb::dbBPin_destroy $bpin
        incr others_removed
      }
    }
  }
}
puts "Removed $m5_removed M5 supply pieces over the strips, and $others_removed vias, pads and pins on them"
