# HOLD AFTER ROUTING
# The flow repairs against the functional constraints alone, and on
# placement's estimates, so a few functional paths miss hold by a fraction
# of a ps once routed. In shift and capture the register port's tree starts
# from the test clock controller at the far end of a long wire, later than
# the ring's, and its inputs can miss hold there. Each session of this stage
# reads one mode's constraints on the routed layout, as sign-off reads them,
# repairs hold, and places and routes the new cells, leaving the rest of the
# layout as it was.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

# PARASITICS
source $::env(LAYER_PARASITICS_FILE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/eco_$::env(ECO_MODE).spef
read_spef $::env(OBJECTS_DIR)/eco_$::env(ECO_MODE).spef

# CONSTRAINTS
# Read from the project's root at the fast corner alone, where hold binds.
# With several corners or modes in one session the port budgets' reference
# arrivals differ from sign-off's, and the test modes read up to 150 ps of
# hold misses that sign-off does not see.
set ::clock_tree_built 1
cd $::env(ECO_ROOT)
foreach file [split $::env(ECO_SDC) ,] {
  read_sdc $file
}
cd $::env(RESULTS_DIR)

proc report_misses {stage} {
  foreach check {max min} {
    with_output_to_variable text {report_checks -path_delay $check -slack_max 0 -group_path_count 100000 -format end}
    set misses {}
    foreach line [split $text \n] {
      if {[regexp {^(\S+)\s+(?:\(\S+\)\s+)?[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)} $line -> endpoint slack]} {
        dict set misses $endpoint $slack
      }
    }
    set others [dict filter $misses script {endpoint slack} {expr {![string match */ag_* $endpoint]}}]
    set worst [expr {[dict size $others] ? [tcl::mathfunc::min {*}[dict values $others]] : 0}]
    puts [format "ECO %s %s %s: %d endpoints miss, %d of them outside the agent ports, worst %s ps" \
      $::env(ECO_MODE) $stage [expr {$check eq "max" ? "setup" : "hold"}] [dict size $misses] [dict size $others] $worst]
  }
}
report_misses before

# PORTS OF THE TILES' AGENTS
# In the test modes the tester's agent ports of phases 1 to 3 are timed from
# each tile's clock pin, ahead of the tile's own registers, so their hold
# misses are the timer's count and not the layout's (flat timing meets
# them). Every net from such a port to its tile pin is left alone: the
# port's own, the port buffer's and those of the hold buffers that the
# functional repair added. ag_ej_ready has little setup room, and this
# stage sees the fast corner alone: with the margin of the other paths its
# hold delay at stop 0 broke setup at SS (-17 ps). At the stops on phase 0
# it is repaired afterwards with the least margin.
proc keep_net {net} {
  if {$net eq "NULL" || [$net isDoNotTouch]} {
    return 0
  }
  set_dont_touch [get_nets [$net getName]]
  return 1
}

proc keep_input_path {net} {
  set kept 0
  while {$net ne "NULL"} {
    incr kept [keep_net $net]
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inputs {}
      foreach pin [[$iterm getInst] getITerms] {
        if {[$pin isInputSignal]} {
          lappend inputs $pin
        }
      }
      if {[llength $inputs] == 1 && ![[[$iterm getInst] getMaster] isBlock]} {
        set next [[lindex $inputs 0] getNet]
      }
    }
    set net $next
  }
  return $kept
}

set kept 0
set narrow {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set phase_zero [regexp {^u_stop[04]$} [$inst getName]]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match ag_* $pin] || ($phase_zero || $::env(ECO_MODE) eq "func") && $pin ne "ag_ej_ready"} {
      continue
    }
    if {![$iterm isInputSignal]} {
      incr kept [keep_net [$iterm getNet]]
      continue
    }
    incr kept [keep_input_path [$iterm getNet]]
    if {$phase_zero && $pin eq "ag_ej_ready"} {
      lappend narrow [$iterm getNet]
    }
  }
}

# REPAIR
# The flow's cell choice holds here too: the kit's hold cells drive long
# wires too slowly for the slew limit at the slow corner. Cells that exist
# keep their place; only new and resized cells are placed.
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
if {$::env(ECO_MODE) ne "func" && [llength $narrow]} {
  foreach net $narrow {
    while {$net ne "NULL" && [$net isDoNotTouch]} {
      unset_dont_touch [get_nets [$net getName]]
      set next "NULL"
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
          foreach pin [[$iterm getInst] getITerms] {
            if {[$pin isInputSignal]} {
              set next [$pin getNet]
            }
          }
        }
      }
      set net $next
    }
  }
  repair_timing -hold -hold_margin 1
}

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName] \
      && [$inst getPlacementStatus] ne "FIRM"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
    continue
  }
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [$inst getLocation] \
      && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
puts "ECO $::env(ECO_MODE): [expr {[llength [$block getInsts]] - [dict size $before]}] cells added,\
  [dict size $changed] nets to route again, $kept agent nets left alone"

# ROUTING
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_$::env(ECO_MODE)_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# FILL AND SUPPLY
filler_placement $::env(FILL_CELLS)
global_connect

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/eco_$::env(ECO_MODE)_after.spef
read_spef $::env(OBJECTS_DIR)/eco_$::env(ECO_MODE)_after.spef
report_misses after
orfs_write_db $::env(ECO_OUTPUT)
