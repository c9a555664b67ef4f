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
