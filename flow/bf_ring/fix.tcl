# FUNCTIONAL ECO OF THE TEST CLOCK CONTROLLER
# Starts from the released top's routed database. The changed cones of the
# controller come from the patched RTL's synthesis (flow/scripts/eco_cones.py),
# their new cells are placed next to the controller with every other
# instance locked, the cells that no longer drive anything are removed, and
# only the nets whose pins changed are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FIX_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(FIX_CONES)

set before {}
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    continue
  }
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}
set touched {}

proc touch {net} {
  global touched
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched [$net getName] 1
  }
}

# NETS OF THE OLD LAYOUT
# A port reaches its logic through its port buffer, and through a clock
# buffer for clk_test. A new load joins the last net of that chain before it
# branches.
proc single_buffer_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [llength [$net getBTerms]] != 1} {
    return "NULL"
  }
  set inst [[lindex $loads 0] getInst]
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    return "NULL"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc old_net {reference} {
  global block
  lassign $reference kind name pin
  if {$kind eq "port"} {
    set net [[$block findBTerm $name] getNet]
    while {[set next [single_buffer_load $net]] ne "NULL"} {
      set net $next
    }
    return $net
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in the layout"
  }
  return [[$inst findITerm $pin] getNet]
}

proc eco_net {reference} {
  global block new_nets
  if {[lindex $reference 0] ne "new"} {
    return [old_net $reference]
  }
  set name [lindex $reference 1]
  if {![dict exists $new_nets $name]} {
    if {[$block findNet $name] ne "NULL"} {
      error "net $name exists already"
    }
    dict set new_nets $name [odb::dbNet_create $block $name]
  }
  return [dict get $new_nets $name]
}

# NEW CELLS
remove_fillers
global_route -start_incremental
set new_nets {}
set added {}
foreach cell $eco_added_cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL" || [$block findInst $name] ne "NULL"} {
    error "cannot add $name of $master_name"
  }

  # Bus brackets in a cell's name are escaped, as in the rest of the layout,
  # so that the DEF and the netlist name the same instance.
  set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
  lappend added $inst
  foreach entry $pins {
    lassign $entry pin reference
    set net [eco_net $reference]
    [$inst findITerm $pin] connect $net
    touch $net
  }
}

# TARGET PINS
set sweep {}
foreach target $eco_targets {
  lassign $target name pin reference
  set iterm [[$block findInst $name] findITerm $pin]
  set old [$iterm getNet]
  touch $old
  $iterm disconnect
  set net [eco_net $reference]
  $iterm connect $net
  touch $net
  lappend sweep [$old getName]
}

# DEAD CELLS
# Logic and buffers of the old cones that now drive nothing are removed,
# walking back from the nets that the targets left. Registers, named cells
# and the tiles stay.
proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      return 1
    }
  }
  return 0
}

set removed {}
while {[llength $sweep]} {
  set net [$block findNet [lindex $sweep 0]]
  set sweep [lrange $sweep 1 end]
  if {$net eq "NULL" || [$net isSpecial] || [has_loads $net]} {
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^(_\d+_|hold\d+|rebuffer\d+|split\d+|buffer\d+|clone\d+|wire\d+)$} $name]} {
      continue
    }
    set dead 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} {
        set dead 0
      }
    }
    if {!$dead} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net ne "NULL" && ![$pin_net isSpecial]} {
        touch $pin_net
        if {[$iterm getIoType] eq "INPUT"} {
          lappend sweep [$pin_net getName]
        }
      }
    }
    lappend removed "$name [$master getName]"
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}

# PLACEMENT
# Each new cell starts at the mean place of the placed cells that it connects
# to, and the legalizer moves it to the nearest free sites. Every other cell
# is locked meanwhile.
foreach pass {1 2} {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [$neighbour isPlaced] && ![[$neighbour getMaster] isBlock]} {
          lassign [$neighbour getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs]} {
      $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $added {
  if {![$inst isPlaced]} {
    error "[$inst getName] has no placed neighbour"
  }
}

set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [$inst getLocation]} {
    lappend moved $name
  }
}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}

# ROUTING
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [set wire [$net getWire]] ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/fix_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# FILL AND SUPPLY
filler_placement $::env(FILL_CELLS)
global_connect

# SUMMARY
puts "FIX cells added: [llength $added]"
foreach inst $added {
  puts "FIX   added [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
puts "FIX cells removed: [llength $removed]"
foreach entry $removed {
  puts "FIX   removed $entry"
}
puts "FIX cells moved: [llength $moved] [join $moved]"
puts "FIX nets routed again: [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
  puts "FIX   net $name"
}
orfs_write_db $::env(FIX_OUTPUT)
