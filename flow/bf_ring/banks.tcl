set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set half [expr {round($::env(RING_CHANNEL_HEIGHT) / 2 * $dbu)}]

# COUNTER BANKS
# Each stop's counter bank sits in the half of the middle channel that lies
# along its own tile's inner edge, so the tile's register bus and event wires
# stay short and only the register chain runs along the channel. A bank's
# region holds its registers and the logic that feeds them alone.
proc owner {inst members} {
  set found ""
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    if {[llength [$net getBTerms]] > 0} {
      return ""
    }
    foreach load [$net getITerms] {
      if {$load eq $output} {
        continue
      }
      set name [[$load getInst] getName]
      if {![dict exists $members $name]} {
        return ""
      }
      set bank [dict get $members $name]
      if {$found ne "" && $found ne $bank} {
        return ""
      }
      set found $bank
    }
  }
  return $found
}

# The tree builder clocks the two banks of a tile column from leaf buffers
# between them, and the placer keeps every other cell out of a bank's region.
# With the regions touching, those buffers went to the channels between the
# tiles, up to 37 um from their registers, which left 31 of them at 64 ps of
# clock slew at the typical corner. So each region stops two rows short of
# the channel's middle line, and the lane between them takes the leaves.
set lane [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set banks 0
foreach tile [$block getInsts] {
  if {![[$tile getMaster] isBlock] || ![regexp {^u_stop([0-9]+)$} [$tile getName] -> stop]} {
    continue
  }
  set box [$tile getBBox]
  if {[$box yMin] > $middle} {
    set bottom [expr {[$box yMin] - $half + $lane}]
    set top [$box yMin]
  } else {
    set bottom [$box yMax]
    set top [expr {[$box yMax] + $half - $lane}]
  }
  set region [odb::dbRegion_create $block bank$stop]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$box xMin] $bottom [$box xMax] $top
  set group [odb::dbGroup_create $region bank$stop]

  dict set groups $stop $group
  incr banks
}
if {$banks != 8} {
  error "$banks counter bank regions, 8 expected"
}

set members {}
foreach inst [$block getInsts] {
  if {[regexp {^u_bank([0-9]+)\.} [$inst getName] -> stop]} {
    dict set members [$inst getName] $stop
  }
}
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $members [$inst getName]] && ![$master isBlock] && ![string match TIE* [$master getName]]} {
    lappend logic $inst
  }
}
set changed 1
while {$changed} {
  set changed 0
  set left {}
  foreach inst $logic {
    set bank [owner $inst $members]
    if {$bank eq ""} {
      lappend left $inst
    } else {
      dict set members [$inst getName] $bank
      set changed 1
    }
  }
  set logic $left
}

dict for {stop group} $groups {
  set count 0
  dict for {name bank} $members {
    if {$bank == $stop} {
      $group addInst [$block findInst $name]
      incr count
    }
  }
  if {$count == 0} {
    error "counter bank $stop has no cells"
  }
  puts "Counter bank $stop: $count cells"
}
