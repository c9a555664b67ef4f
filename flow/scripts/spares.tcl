source $::env(FLOW_DIR)/scripts/spare_plan.tcl
source $::env(SPARE_GROUPS)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# SCAN FLOPS
# The level's main clock is the net that clocks the most scan flops. A spare
# flop shares the scan enable of the flop nearest its group.
set flops {}
set clocks {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    error "spares are already in [$block getName]"
  }
  lappend flops $inst
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL"} {
    dict incr clocks [$net getName]
  }
}
if {[dict size $clocks] == 0} {
  error "no clocked scan flops"
}
set clock_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $clocks] 0]
set clock_net [$block findNet $clock_name]
puts "Spares: flops on $clock_name, which clocks [dict get $clocks $clock_name] of [llength $flops] scan flops"

# GROUP PLACES
# A group on instance patterns sits at the centroid of those cells after
# global placement. A strip group sits in the middle of the strip between
# the die edge and the tiles, below the centroid of that edge's pins, where
# the port buffers go.
proc cells_centroid {patterns} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lassign [center [$inst getBBox]] x y
        incr sum_x $x
        incr sum_y $y
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "no cells match $patterns"
  }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count
}

proc strip_centroid {edge} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set sum_x 0
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [$bterm getFirstPinLocation] placed x y
    if {!$placed} {
      continue
    }
    set distances [list [list [expr {$y - [$die yMin]}] south] [list [expr {[$die yMax] - $y}] north] \
      [list [expr {$x - [$die xMin]}] west] [list [expr {[$die xMax] - $x}] east]]
    if {[lindex [lsort -integer -index 0 $distances] 0 1] eq $edge} {
      incr sum_x $x
      incr count
    }
  }
  if {$count == 0} {
    error "no pins on the $edge edge"
  }
  set inner [expr {$edge eq "north" ? [$die yMin] : [$die yMax]}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set inner [expr {$edge eq "north" ? max($inner, [$box yMax]) : min($inner, [$box yMin])}]
  }
  set outer [expr {$edge eq "north" ? [$die yMax] : [$die yMin]}]
  list [expr {$sum_x / $count}] [expr {($inner + $outer) / 2}] $count
}

proc nearest_flop {flops x y} {
  set best ""
  foreach inst $flops {
    lassign [center [$inst getBBox]] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# INSERTION
# The cells of a group are laid in four rows around its place, and detailed
# placement legalizes them. Gates and tie nets are dont_touch, so that
# repair neither uses nor removes them. Flops stay free of it because the
# clock tree builder refuses a dont_touch sink.
set plan [spare_plan $spare_groups]
set inserted 0
foreach {group units unit} $spare_groups {
  lassign $unit how what
  switch $how {
    cells {lassign [cells_centroid $what] center_x center_y members}
    strip {lassign [strip_centroid $what] center_x center_y members}
    default {error "group $group: unknown place $how"}
  }

  set members_plan [lsearch -all -inline -index 1 -exact $plan $group]
  set width 0
  foreach spare $members_plan {
    incr width [[$db findMaster [lindex $spare 3]] getWidth]
  }
  set rows 4
  set left [expr {$center_x - $width / (2 * $rows)}]
  set left [expr {[$core xMin] + ($left - [$core xMin]) / $site_width * $site_width}]
  set bottom [expr {$center_y - $rows * $row_height / 2}]
  set bottom [expr {[$core yMin] + ($bottom - [$core yMin]) / $row_height * $row_height}]
  set cursors [lrepeat $rows $left]

  set loads {low {} high {}}
  set ties {low {} high {}}
  set flop [nearest_flop $flops $center_x $center_y]
  set enable_net [[$flop findITerm SE] getNet]
  set untouched {}
  set row 0
  foreach spare $members_plan {
    lassign $spare name group kind cell tie
    set master [$db findMaster $cell]
    set inst [odb::dbInst_create $block $master $name]
    if {$kind eq "flop"} {
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm SE] connect $enable_net
    } else {
      lappend untouched $inst
    }
    if {[string match tie* $kind]} {
      dict lappend ties $tie $inst
    } else {
      foreach mterm [spare_tied_inputs $master] {
        dict lappend loads $tie [$inst getITerm $mterm]
      }
    }

    set x [lindex $cursors $row]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($bottom + $row * $row_height, [$core yMin]), [$core yMax] - $row_height)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lset cursors $row [expr {[lindex $cursors $row] + [$master getWidth]}]
    set row [expr {($row + 1) % $rows}]
    incr inserted
  }

  # Loads are shared out evenly between a group's tie cells of one value.
  foreach value {low high} {
    set cells [dict get $ties $value]
    set pins [dict get $loads $value]
    if {[llength $pins] == 0} {
      continue
    }
    set share [expr {([llength $pins] + [llength $cells] - 1) / [llength $cells]}]
    for {set index 0} {$index < [llength $cells]} {incr index} {
      set tie [lindex $cells $index]
      set net [odb::dbNet_create $block "spare_${group}_${value}_$index"]
      [$tie findITerm [expr {$value eq "low" ? "L" : "H"}]] connect $net
      foreach pin [lrange $pins [expr {$index * $share}] [expr {($index + 1) * $share - 1}]] {
        $pin connect $net
      }
      $net setDoNotTouch 1
    }
  }
  foreach inst $untouched {
    $inst setDoNotTouch 1
  }
  puts [format "Spares: %-10s %3d cells at (%.2f, %.2f) um, centroid of %d" $group [llength $members_plan] \
    [expr {double($center_x) / $dbu}] [expr {double($center_y) / $dbu}] $members]
}
puts "Spares: $inserted cells in [expr {[llength $spare_groups] / 3}] groups"
