set failures 0

proc verdict {ok name figure} {
  if {$ok} {
    puts [format "PASS %-18s %s" $name $figure]
  } else {
    puts [format "FAIL %-18s %s" $name $figure]
    incr ::failures
  }
}

# Runs the rule's body at the top level. The body ends with {ok figure}, and
# any error in it counts as a failure, so that a rule that cannot read its
# input never passes.
proc rule {name body} {
  if {[catch {uplevel #0 $body} result]} {
    verdict 0 $name "cannot check: [lindex [split $result \n] 0]"
    return
  }
  verdict [lindex $result 0] $name [lindex $result 1]
}

proc finish {} {
  if {$::failures > 0} {
    puts "FLOORPLAN CHECK FAIL: $::failures rule(s) failed"
    exit 1
  }
  puts "FLOORPLAN CHECK PASS"
  exit 0
}

proc microns {dbu} {
  return [expr {double($dbu) / $::dbu}]
}

# INPUTS
foreach name {FLOORPLAN_LEVEL FLOORPLAN_DB FLOORPLAN_CONFIG} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    verdict 0 inputs "$name is not set"
    finish
  }
}
set level $::env(FLOORPLAN_LEVEL)
set database $::env(FLOORPLAN_DB)
set config $::env(FLOORPLAN_CONFIG)
if {$level ni {tile ring}} {
  verdict 0 inputs "unknown level $level"
  finish
}
foreach path [list $database $config] {
  if {![file readable $path]} {
    verdict 0 inputs "cannot read $path"
    finish
  }
}

if {[string match *.def $database]} {
  if {![info exists ::env(FLOORPLAN_LEFS)] || [llength $::env(FLOORPLAN_LEFS)] == 0} {
    verdict 0 inputs "a DEF needs FLOORPLAN_LEFS"
    finish
  }
  foreach lef $::env(FLOORPLAN_LEFS) {
    read_lef $lef
  }
  read_def $database
} else {
  read_db $database
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  verdict 0 inputs "no design in $database"
  finish
}
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts "Floorplan check of [$block getName] from $database"

# FLOW SETTINGS
# The flow's config.mk is read as plain assignments, so that the check does
# not depend on how the flow itself is run.
set settings {}
set file [open $config]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*[:?]?=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $file

proc setting {key} {
  if {![dict exists $::settings $key] || [dict get $::settings $key] eq ""} {
    error "$key is not set in $::config"
  }
  return [dict get $::settings $key]
}

proc layer_level {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    error "$name is not a routing layer"
  }
  return [$layer getRoutingLevel]
}

# PINS
proc signal_ports {} {
  set ports {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend ports $bterm
    }
  }
  return $ports
}

proc port_base {name} {
  regsub {\[.*$} $name {} base
  return $base
}

proc port_bit {name} {
  if {[regexp {\[(\d+)\]$} $name -> bit]} {
    return $bit
  }
  return 0
}

# Returns the layer and box of a port's pin. A port with no placed pin, or
# with more than one shape, is an error.
proc pin_shape {bterm} {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $shapes] != 1} {
    error "[$bterm getName] has [llength $shapes] pin shapes"
  }
  return [lindex $shapes 0]
}

proc pin_edge {shape} {
  lassign $shape layer x0 y0 x1 y1
  set edges {}
  if {$x0 == [$::die xMin]} { lappend edges west }
  if {$x1 == [$::die xMax]} { lappend edges east }
  if {$y0 == [$::die yMin]} { lappend edges south }
  if {$y1 == [$::die yMax]} { lappend edges north }
  if {[llength $edges] != 1} {
    return "none"
  }
  return [lindex $edges 0]
}

# NETLIST WALKS
proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc is_flop {inst} {
  return [regexp {^(DFF|SDF|ASYNC_DFF)} [master_of $inst]]
}

proc is_latch {inst} {
  return [regexp {^(DLL|DHL)} [master_of $inst]]
}

# Buffers and inverters that a scan or clock path may pass. The value is the
# inversion.
proc repeater {inst} {
  set master [master_of $inst]
  if {[regexp {^(BUF|HB)} $master]} {
    return 0
  }
  if {[regexp {^(INV|CKINV)} $master]} {
    return 1
  }
  return -1
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {}
}

# The scan ends reachable from a net through buffers and inverters: SI pins
# of scan flops, D pins of latches, output ports and pins of hard blocks.
# Each end is {kind object inversion}.
proc scan_ends {net {inversion 0}} {
  set ends {}
  if {$net eq "NULL"} {
    return $ends
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_*out* [$bterm getName]]} {
      lappend ends [list port [$bterm getName] $inversion]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      if {[string match scan_in* $pin]} {
        lappend ends [list block $iterm $inversion]
      }
    } elseif {[string match SDF* [master_of $inst]] && $pin eq "SI"} {
      lappend ends [list flop $inst $inversion]
    } elseif {[is_latch $inst] && $pin eq "D"} {
      lappend ends [list latch $inst $inversion]
    } elseif {[repeater $inst] >= 0} {
      set step [repeater $inst]
      lappend ends {*}[scan_ends [output_net $inst] [expr {$inversion ^ $step}]]
    }
  }
  return $ends
}

# Follows one chain from a net to its single end. Returns the flops in order,
# the lockup latches, the end and the chain's inversion from input to output.
proc trace_chain {net} {
  set flops {}
  set latches 0
  set inversion 0
  set seen {}
  while 1 {
    set ends [scan_ends $net]
    set scan {}
    foreach end $ends {
      if {[lindex $end 0] ne "latch" || [llength $ends] == 1} {
        lappend scan $end
      }
    }
    if {[llength $scan] != 1} {
      error "chain forks or stops after [llength $flops] flops ([llength $scan] scan ends on [$net getName])"
    }
    lassign [lindex $scan 0] kind object step
    set inversion [expr {$inversion ^ $step}]
    switch $kind {
      flop {
        if {[dict exists $seen [$object getName]]} {
          error "chain loops at [$object getName]"
        }
        dict set seen [$object getName] 1
        lappend flops $object
        set inversion [expr {$inversion ^ 1}]
        set net [[$object findITerm QN] getNet]
      }
      latch {
        incr latches
        set net [output_net $object]
      }
      port {
        return [list $flops $latches [list port $object] $inversion]
      }
      block {
        set name "[[$object getInst] getName]/[[$object getMTerm] getName]"
        return [list $flops $latches [list block $name] $inversion]
      }
    }
  }
}

# Walks an input pin back through buffers, inverters and clock gates to the
# port or cell output that drives its tree. Returns the root and the
# inversion on the way.
#
# In shift, test_mode is 1 and scan_tcc_en is 0. A clock select (AO22) is
# followed along the pair whose select is high then, and a phase gate along
# the input that is not held, so that every flop of one shift phase has the
# same root whichever select it hangs from.
set shift_constants {test_mode 1 scan_tcc_en 0}

proc trace_back {iterm} {
  set net [$iterm getNet]
  set inversion 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return [list unconnected $inversion]
    }
    set driver [net_driver $net]
    if {[llength $driver] == 0} {
      return [list "undriven net [$net getName]" $inversion]
    }
    lassign $driver kind object
    if {$kind eq "port"} {
      return [list $object $inversion]
    }
    set inst [$object getInst]
    set master [master_of $inst]
    set step [repeater $inst]
    set next {}
    if {$step >= 0} {
      set next [list A $step]
    } elseif {[string match ICG* $master]} {
      set next {CLK 0}
    } elseif {[string match AO22* $master]} {
      set next [select_input $inst]
    } elseif {[regexp {^(N?)(AND2|OR2)} $master -> inverting kind]} {
      set next [gate_input $inst [expr {$kind eq "AND2" ? 1 : 0}] [expr {$inverting eq "N"}]]
    }
    if {[llength $next] == 0} {
      return [list "[$inst getName]/[[$object getMTerm] getName]" $inversion]
    }
    lassign $next pin step
    set inversion [expr {$inversion ^ $step}]
    set net [[$inst findITerm $pin] getNet]
  }
  error "clock tree deeper than 64 stages"
}

proc tree_root {iterm} {
  return [lindex [trace_back $iterm] 0]
}

# The value that a pin holds in shift, or nothing.
proc shift_value {iterm} {
  lassign [trace_back $iterm] root inversion
  if {[dict exists $::shift_constants $root]} {
    return [expr {[dict get $::shift_constants $root] ^ $inversion}]
  }
  return ""
}

proc select_input {inst} {
  set passing {}
  foreach {data select} {A1 A2 A2 A1 B1 B2 B2 B1} {
    if {[shift_value [$inst findITerm $select]] eq "1"} {
      lappend passing [list $data 0]
    }
  }
  if {[llength $passing] == 1} {
    return [lindex $passing 0]
  }
  return {}
}

# A two-input gate with one input held at its passing value.
proc gate_input {inst passing inverting} {
  foreach {data held} {A B B A} {
    if {[shift_value [$inst findITerm $held]] eq $passing} {
      return [list $data $inverting]
    }
  }
  return {}
}

# Flops whose D pin and output ports that a net reaches through logic. The
# controller's chain is built in the RTL with a shift select in front of each
# flop, so it is followed through logic rather than along SI pins.
proc logic_cone {net} {
  set flops {}
  set ports {}
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getType] eq "BLOCK" || [is_latch $inst] || [string match ICG* [$master getName]]} {
        continue
      }
      if {[is_flop $inst]} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          lappend flops $inst
        }
        continue
      }
      lappend queue [output_net $inst]
    }
  }
  return [list $flops $ports]
}

# The longest run of plain flops from a scan input to a scan output, each
# reached from the one before through logic.
proc logic_chain {scan_in scan_out} {
  set best {}
  set stack [list [list [port_net $scan_in] {}]]
  set steps 0
  while {[llength $stack] > 0} {
    if {[incr steps] > 10000} {
      error "too many runs of plain flops after $scan_in"
    }
    set stack [lassign $stack entry]
    lassign $entry net path
    lassign [logic_cone $net] flops ports
    if {$scan_out in $ports && [llength $path] > [llength $best]} {
      set best $path
    }
    if {[llength $path] >= 16} {
      continue
    }
    foreach flop $flops {
      if {[string match SDF* [master_of $flop]] || $flop in $path} {
        continue
      }
      lappend stack [list [output_net $flop] [concat $path [list $flop]]]
    }
  }
  if {[llength $best] == 0} {
    error "no run of flops from $scan_in to $scan_out"
  }
  return $best
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    error "port $name has no net"
  }
  return $net
}

# Traces every chain of a set of scan ports. Each entry of the result is
# {index flops latches inversion}.
proc trace_chains {indices {in_format "scan_in\[%d\]"} {out_format "scan_out\[%d\]"}} {
  set chains {}
  foreach index $indices {
    set scan_in [format $in_format $index]
    set scan_out [format $out_format $index]
    lassign [trace_chain [port_net $scan_in]] flops latches end inversion
    if {$end ne [list port $scan_out]} {
      error "$scan_in ends at [lindex $end 1], not $scan_out"
    }
    lappend chains [list $index $flops $latches $inversion]
  }
  return $chains
}

proc chain_lengths {chains} {
  set lengths {}
  foreach chain $chains {
    lappend lengths [llength [lindex $chain 1]]
  }
  return $lengths
}

proc flops_of {insts} {
  set flops {}
  foreach inst $insts {
    if {[is_flop $inst]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Flops on no chain, or on more than one, and the spare flops (instances
# named spare_*) among them and on chains.
proc chain_coverage {chains flops} {
  set count {}
  foreach chain $chains {
    foreach flop [lindex $chain 1] {
      dict incr count [$flop getName]
    }
  }
  set missing 0
  set repeated 0
  set spares_missing 0
  set spares 0
  foreach flop $flops {
    set name [$flop getName]
    set spare [string match spare_* $name]
    if {![dict exists $count $name]} {
      incr missing
      incr spares_missing $spare
    } else {
      incr spares $spare
      if {[dict get $count $name] > 1} {
        incr repeated
      }
    }
  }
  return [list $missing $repeated $spares $spares_missing]
}

# Clock roots of each chain. A chain with more than one needs a lockup latch
# at each crossing, which the plan has none of.
proc chain_clocks {chains} {
  set roots {}
  set crossings 0
  foreach chain $chains {
    set chain_roots {}
    foreach flop [lindex $chain 1] {
      dict set chain_roots [tree_root [$flop findITerm CLK]] 1
    }
    if {[dict size $chain_roots] > 1} {
      incr crossings
    }
    foreach root [dict keys $chain_roots] {
      dict set roots $root 1
    }
  }
  return [list [dict keys $roots] $crossings]
}

proc describe_chains {chains} {
  foreach chain $chains {
    lassign $chain index flops latches inversion
    puts [format "  chain %3d: %4d flops, %d lockup latches, inverting %d" $index [llength $flops] $latches $inversion]
  }
}

proc check_routing_layers {lowest highest} {
  set minimum [setting MIN_ROUTING_LAYER]
  set maximum [setting MAX_ROUTING_LAYER]
  set ok [expr {[layer_level $minimum] >= [layer_level $lowest] && [layer_level $maximum] == [layer_level $highest]}]
  set figure "settings $minimum to $maximum, allowed $lowest to $highest"

  # The router keeps the range in the database, but a DEF does not carry it.
  set stored_min [$::block getMinRoutingLayer]
  set stored_max [$::block getMaxRoutingLayer]
  if {$stored_max > 0} {
    set stored "[[$::tech findRoutingLayer $stored_min] getName] to [[$::tech findRoutingLayer $stored_max] getName]"
    append figure ", database $stored"
    if {$stored_min != [layer_level $minimum] || $stored_max != [layer_level $maximum]} {
      set ok 0
    }
  } else {
    append figure ", database has no range (DEF)"
  }
  return [list $ok $figure]
}

# Every signal pin on one of its allowed layers. Groups are {name layers ports}.
proc check_pin_layers {groups} {
  set wrong {}
  set highest 0
  set count 0
  foreach group $groups {
    lassign $group name layers ports
    foreach bterm $ports {
      set layer [lindex [pin_shape $bterm] 0]
      set highest [expr {max($highest, [layer_level $layer])}]
      incr count
      if {$layer ni $layers} {
        lappend wrong "[$bterm getName] on $layer"
      }
    }
  }
  set top [[$::tech findRoutingLayer $highest] getName]
  if {[llength $wrong] > 0} {
    return [list 0 "[llength $wrong] of $count pins off their layers, first [lindex $wrong 0]"]
  }
  return [list 1 "$count pins, highest on $top"]
}

# Supply straps and rails by layer. Pieces of 2 um or less are the landing
# pads of via stacks and are not counted.
proc check_supply_layers {allowed pin_layers} {
  set found {}
  set wrong {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || max([$box dx], [$box dy]) <= 2 * $::dbu} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        dict incr found $layer
        if {$layer ni $allowed} {
          lappend wrong "[$net getName] on $layer"
        }
      }
    }
  }
  if {[dict size $found] == 0} {
    error "no supply straps"
  }
  set pins 0
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} || [llength $pin_layers] == 0} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        incr pins
        set layer [[$box getTechLayer] getName]
        if {$layer ni $pin_layers} {
          lappend wrong "[$bterm getName] pin on $layer"
        }
      }
    }
  }
  set layers [lsort -dictionary [dict keys $found]]
  if {[llength $wrong] > 0} {
    return [list 0 "straps on [join $layers {, }], [lindex $wrong 0] ([llength $wrong] shapes off [join $allowed {, }])"]
  }
  if {[llength $pin_layers] == 0} {
    return [list 1 "straps on [join $layers {, }]"]
  }
  return [list 1 "straps on [join $layers {, }], $pins supply pins on [join $pin_layers {, }]"]
}

if {$level eq "tile"} {
  set die_width [microns [$die dx]]
  set die_height [microns [$die dy]]

  # OUTLINE
  rule outline {
    set aspect [expr {$die_height / $die_width}]
    list [expr {$aspect >= 1.1 && $aspect <= 1.3}] \
      [format "%.3f x %.3f um, height/width %.3f (1.1 to 1.3)" $die_width $die_height $aspect]
  }

  # UTILIZATION
  # Placement comes before the clock tree and hold repair, which the outline
  # leaves about 2 points for. The band takes 4 points below the target for a
  # netlist that came in smaller and 8 above for placement's own repairs.
  # Outside it, the outline must be derived again from the netlist. Fill and
  # decap cells of a routed database are left out.
  rule utilization {
    set cell_area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
        continue
      }
      set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set core [$block getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set percent [expr {100.0 * $cell_area / $core_area}]
    list [expr {$percent >= 48.0 && $percent <= 60.0}] \
      [format "%.1f%% (%.0f of %.0f um2 core, target 52%%, band 48 to 60%%)" $percent $cell_area $core_area]
  }

  # PIN EDGES
  set edge_groups {
    west  {cw_in_* ccw_out_* pt_in}
    east  {cw_out_* ccw_in_* pt_out}
    north {ag_*}
    south {clk rst_n stop_id cfg_* ev_* scan_*}
  }
  set ports_by_edge {west {} east {} north {} south {}}
  set strays {}
  foreach bterm [signal_ports] {
    set base [port_base [$bterm getName]]
    set found 0
    foreach {edge patterns} $edge_groups {
      foreach pattern $patterns {
        if {!$found && [string match $pattern $base]} {
          dict lappend ports_by_edge $edge $bterm
          set found 1
        }
      }
    }
    if {!$found} {
      lappend strays [$bterm getName]
    }
  }

  rule pin_edges {
    set wrong {}
    set counts {}
    set total 0
    foreach {edge patterns} $edge_groups {
      foreach pattern $patterns {
        set matched 0
        foreach bterm [dict get $ports_by_edge $edge] {
          if {[string match $pattern [port_base [$bterm getName]]]} {
            incr matched
          }
        }
        if {$matched == 0} {
          error "no port matches $pattern"
        }
      }
      set ports [dict get $ports_by_edge $edge]
      lappend counts "$edge [llength $ports]"
      incr total [llength $ports]
      foreach bterm $ports {
        set actual [pin_edge [pin_shape $bterm]]
        if {$actual ne $edge} {
          lappend wrong "[$bterm getName] on $actual, not $edge"
        }
      }
    }
    foreach name $strays {
      lappend wrong "$name has no specified edge"
    }
    if {[llength $wrong] > 0} {
      list 0 "[llength $wrong] of [expr {$total + [llength $strays]}] pins off their edge, first [lindex $wrong 0]"
    } else {
      list 1 [join $counts ", "]
    }
  }

  # PARTNER HEIGHTS
  # Each east pin faces its west partner at the same height and on the same
  # layer, so that the link to the neighbour crosses the channel straight.
  rule pin_partners {
    set pairs {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[regexp {^cw_in_(.*)$} $name -> field]} {
        lappend pairs [list $name "cw_out_$field"]
      } elseif {[regexp {^ccw_out_(.*)$} $name -> field]} {
        lappend pairs [list $name "ccw_in_$field"]
      } elseif {[regexp {^pt_in(.*)$} $name -> field]} {
        lappend pairs [list $name "pt_out$field"]
      }
    }
    if {[llength $pairs] == 0} {
      error "no ring or pass-through ports"
    }
    set wrong {}
    set worst 0
    foreach pair $pairs {
      lassign $pair west_name east_name
      set east [$block findBTerm $east_name]
      if {$east eq "NULL"} {
        lappend wrong "$west_name has no partner $east_name"
        continue
      }
      lassign [pin_shape [$block findBTerm $west_name]] west_layer wx0 wy0 wx1 wy1
      lassign [pin_shape $east] east_layer ex0 ey0 ex1 ey1
      set offset [expr {abs(($wy0 + $wy1) - ($ey0 + $ey1)) / 2}]
      set worst [expr {max($worst, $offset)}]
      if {$offset > 1 || $west_layer ne $east_layer} {
        lappend wrong [format "%s at %.3f on %s, %s at %.3f on %s" \
          $west_name [microns [expr {($wy0 + $wy1) / 2}]] $west_layer \
          $east_name [microns [expr {($ey0 + $ey1) / 2}]] $east_layer]
      }
    }
    if {[llength $wrong] > 0} {
      list 0 "[llength $wrong] of [llength $pairs] pairs apart, first [lindex $wrong 0]"
    } else {
      list 1 [format "%d pairs, largest offset %.3f um" [llength $pairs] [microns $worst]]
    }
  }

  # PASS-THROUGH BELOW THE RING BAND
  rule pin_bands {
    set ring_bottom {}
    set pass_top {}
    foreach bterm [concat [dict get $ports_by_edge west] [dict get $ports_by_edge east]] {
      lassign [pin_shape $bterm] layer x0 y0 x1 y1
      if {[string match pt_* [$bterm getName]]} {
        set pass_top [expr {$pass_top eq "" ? $y1 : max($pass_top, $y1)}]
      } else {
        set ring_bottom [expr {$ring_bottom eq "" ? $y0 : min($ring_bottom, $y0)}]
      }
    }
    if {$ring_bottom eq "" || $pass_top eq ""} {
      error "no ring or pass-through pins on the side edges"
    }
    list [expr {$pass_top < $ring_bottom}] \
      [format "pass-through pins up to %.3f um, ring pins from %.3f um" [microns $pass_top] [microns $ring_bottom]]
  }

  # PIN LAYERS
  rule pin_layers {
    check_pin_layers [list \
      [list side {M4 M6} [concat [dict get $ports_by_edge west] [dict get $ports_by_edge east]]] \
      [list outer {M5} [dict get $ports_by_edge north]] \
      [list inner {M5} [dict get $ports_by_edge south]]]
  }

  # ROUTING LAYERS
  rule routing_layers {
    check_routing_layers M1 M6
  }

  # SUPPLY LAYERS
  rule supply_layers {
    check_supply_layers {M1 M2 M5 M6} {M6}
  }

  # SCAN SETTINGS
  rule scan_settings {
    set chains [setting SCAN_CHAINS]
    set longest [setting SCAN_MAX_LENGTH]
    set enable [setting SCAN_ENABLE_PORT]
    list [expr {$chains == 16 && $longest <= 400 && $enable eq "scan_en"}] \
      "SCAN_CHAINS $chains (16), SCAN_MAX_LENGTH $longest (400 at most), SCAN_ENABLE_PORT $enable"
  }

  # SCAN FLOPS
  set flops [flops_of [$block getInsts]]
  rule scan_flops {
    if {[llength $flops] == 0} {
      error "no flops"
    }
    set plain {}
    foreach flop $flops {
      if {![string match SDFH* [master_of $flop]]} {
        dict incr plain [master_of $flop]
      }
    }
    if {[dict size $plain] > 0} {
      list 0 "[tcl::mathop::+ {*}[dict values $plain]] of [llength $flops] flops are not scan flops: $plain"
    } else {
      list 1 "[llength $flops] flops, all SDFH"
    }
  }

  # SCAN ENABLE
  rule scan_enable {
    port_net scan_en
    set wrong 0
    foreach flop $flops {
      set pin [$flop findITerm SE]
      if {$pin eq "NULL" || [tree_root $pin] ne "scan_en"} {
        incr wrong
      }
    }
    list [expr {$wrong == 0}] "$wrong of [llength $flops] flops with SE off scan_en"
  }

  # SCAN CHAINS
  set chains {}
  rule scan_chains {
    set indices {}
    foreach bterm [signal_ports] {
      if {[string match {scan_in\[*} [$bterm getName]]} {
        lappend indices [port_bit [$bterm getName]]
      }
    }
    set indices [lsort -integer $indices]
    set ::chains [trace_chains $indices]
    describe_chains $::chains
    set lengths [chain_lengths $::chains]
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    lassign [chain_coverage $::chains $flops] missing repeated spares spares_missing
    set spread [expr {100.0 * ($longest - $shortest) / $longest}]
    set ok [expr {[llength $::chains] == 16 && $longest <= 400 && $spread <= 10.0}]
    list $ok [format "%d chains (16) of %d to %d flops (400 at most), spread %.1f%% (10%% at most)" \
      [llength $::chains] $shortest $longest $spread]
  }

  rule chain_coverage {
    if {[llength $chains] == 0} {
      error "no chains traced"
    }
    lassign [chain_coverage $chains $flops] missing repeated spares spares_missing
    list [expr {$missing == 0 && $repeated == 0}] \
      "$missing flops off chains ($spares_missing spare), $repeated on two, $spares spare flops on chains"
  }

  # SCAN CLOCKS
  rule scan_clocks {
    if {[llength $chains] == 0} {
      error "no chains traced"
    }
    lassign [chain_clocks $chains] roots crossings
    set latches 0
    foreach chain $chains {
      incr latches [lindex $chain 2]
    }
    list [expr {$roots eq "clk" && $crossings == 0 && $latches == 0}] \
      "chain flops clocked from [join $roots {, }], $crossings chains cross clocks, $latches lockup latches"
  }
}

if {$level eq "ring"} {
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      dict set tiles [$inst getName] $inst
    }
  }

  # TILE INSTANCES
  rule tiles {
    set wrong {}
    for {set stop 0} {$stop < 8} {incr stop} {
      if {![dict exists $tiles u_stop$stop]} {
        lappend wrong "no u_stop$stop"
      } elseif {[master_of [dict get $tiles u_stop$stop]] ne "bf_tile"} {
        lappend wrong "u_stop$stop is [master_of [dict get $tiles u_stop$stop]]"
      } elseif {[[dict get $tiles u_stop$stop] getPlacementStatus] ni {FIRM LOCKED PLACED COVER}} {
        lappend wrong "u_stop$stop is not placed"
      }
    }
    set others [expr {[dict size $tiles] - 8 + [llength [lsearch -all -glob $wrong "no *"]]}]
    if {$others > 0} {
      lappend wrong "$others other hard blocks"
    }
    if {[llength $wrong] > 0} {
      list 0 "[join $wrong {, }]"
    } else {
      list 1 "u_stop0 to u_stop7, master bf_tile, all placed"
    }
  }

  proc tile {stop} {
    if {![dict exists $::tiles u_stop$stop]} {
      error "no u_stop$stop"
    }
    return [dict get $::tiles u_stop$stop]
  }

  # ORIENTATION
  rule orientation {
    set wrong {}
    for {set stop 0} {$stop < 8} {incr stop} {
      set expected [expr {$stop < 4 ? "R0" : "R180"}]
      set orient [[tile $stop] getOrient]
      if {$orient ne $expected} {
        lappend wrong "u_stop$stop $orient, not $expected"
      }
    }
    if {[llength $wrong] > 0} {
      list 0 [join $wrong ", "]
    } else {
      list 1 "u_stop0 to u_stop3 R0, u_stop4 to u_stop7 R180"
    }
  }

  # ROW ORDER
  # Row 0 runs west to east along the north edge and row 1 east to west along
  # the south edge, so the clockwise ring turns at the east end.
  rule row_order {
    set wrong {}
    foreach {row stops} {0 {0 1 2 3} 1 {7 6 5 4}} {
      set previous {}
      foreach stop $stops {
        set box [[tile $stop] getBBox]
        if {$previous ne "" && [$box xMin] <= [$previous xMin]} {
          lappend wrong "u_stop$stop is not east of the tile before it in row $row"
        }
        if {[$box yMin] != [[[tile [lindex $stops 0]] getBBox] yMin]} {
          lappend wrong "u_stop$stop is off row $row"
        }
        set previous $box
      }
    }
    if {[[[tile 0] getBBox] yMin] <= [[[tile 4] getBBox] yMin]} {
      lappend wrong "row 0 is not north of row 1"
    }
    if {[llength $wrong] > 0} {
      list 0 [join $wrong ", "]
    } else {
      list 1 "row 0 (north) u_stop0 to u_stop3 west to east, row 1 (south) u_stop4 to u_stop7 east to west"
    }
  }

  # CHANNELS
  # A negative width is an overlap of two tiles or a tile outside the die.
  rule channels {
    set widths {}
    foreach {west east} {0 1 1 2 2 3 7 6 6 5 5 4} {
      dict set widths "u_stop$west-u_stop$east" [expr {[[[tile $east] getBBox] xMin] - [[[tile $west] getBBox] xMax]}]
    }
    set row_gap {}
    foreach {upper lower} {0 7 1 6 2 5 3 4} {
      dict set widths "u_stop$upper-u_stop$lower" [expr {[[[tile $upper] getBBox] yMin] - [[[tile $lower] getBBox] yMax]}]
    }
    foreach stop {0 7} {
      dict set widths "west end-u_stop$stop" [expr {[[[tile $stop] getBBox] xMin] - [$die xMin]}]
    }
    foreach stop {3 4} {
      dict set widths "u_stop$stop-east end" [expr {[$die xMax] - [[[tile $stop] getBBox] xMax]}]
    }
    foreach stop {0 1 2 3} {
      dict set widths "north edge-u_stop$stop" [expr {[$die yMax] - [[[tile $stop] getBBox] yMax]}]
    }
    foreach stop {4 5 6 7} {
      dict set widths "u_stop$stop-south edge" [expr {[[[tile $stop] getBBox] yMin] - [$die yMin]}]
    }
    set wrong {}
    set widest 0
    foreach {name width} $widths {
      set widest [expr {max($widest, $width)}]
      if {$width < 0 || $width > 12 * $dbu} {
        lappend wrong [format "%s %.3f um" $name [microns $width]]
      }
    }
    if {[llength $wrong] > 0} {
      list 0 "[llength $wrong] of [dict size $widths] channels outside 0 to 12 um, first [lindex $wrong 0]"
    } else {
      list 1 [format "%d channels and margins, widest %.3f um (12 at most)" [dict size $widths] [microns $widest]]
    }
  }

  # KEEP-OUTS
  # No cell of the top lies in the flow's halo around a tile.
  rule keep_outs {
    set halo [setting MACRO_PLACE_HALO]
    if {[llength $halo] != 2} {
      error "MACRO_PLACE_HALO is not an x and y halo: $halo"
    }
    set halo_x [expr {round([lindex $halo 0] * $dbu)}]
    set halo_y [expr {round([lindex $halo 1] * $dbu)}]
    set zones {}
    for {set stop 0} {$stop < 8} {incr stop} {
      set box [[tile $stop] getBBox]
      lappend zones [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
    }
    set inside {}
    set cells 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "BLOCK"} {
        continue
      }
      incr cells
      set box [$inst getBBox]
      foreach zone $zones {
        lassign $zone x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
          lappend inside [$inst getName]
          break
        }
      }
    }
    set figure "[llength $inside] of $cells cells within [join $halo { x }] um of a tile"
    if {[llength $inside] > 0} {
      append figure ", first [lindex $inside 0]"
    }
    list [expr {[llength $inside] == 0}] $figure
  }

  # PLACEMENT GRID
  rule tile_grid {
    set rows [$block getRows]
    if {[llength $rows] == 0} {
      error "no rows"
    }
    set row [lindex $rows 0]
    set site [$row getSite]
    lassign [$row getOrigin] row_x row_y
    set wrong {}
    for {set stop 0} {$stop < 8} {incr stop} {
      set box [[tile $stop] getBBox]
      if {([$box xMin] - $row_x) % [$site getWidth] != 0 || ([$box yMin] - $row_y) % [$site getHeight] != 0} {
        lappend wrong [format "u_stop%d at %.3f %.3f" $stop [microns [$box xMin]] [microns [$box yMin]]]
      }
    }
    set figure [format "site %s %.3f x %.3f um" [$site getName] [microns [$site getWidth]] [microns [$site getHeight]]]
    if {[llength $wrong] > 0} {
      list 0 "[join $wrong {, }] off the $figure grid"
    } else {
      list 1 "all tiles on the $figure grid"
    }
  }

  # TILE PINS ON TRACKS
  # The top's router meets a tile pin along its own track, so every side pin
  # on M4 and M6 and every edge pin on M5 must lie on a track of the top.
  rule tile_pin_tracks {
    set tech [[ord::get_db] getTech]
    set grids {}
    foreach {layer axis} {M4 y M5 x M6 y} {
      set grid [$block findTrackGrid [$tech findLayer $layer]]
      if {$grid eq "NULL"} {
        error "no $layer tracks"
      }
      set pattern [expr {$axis eq "x" ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}]
      lassign $pattern origin count step
      dict set grids $layer [list $axis $origin $step]
    }
    set pins 0
    set wrong {}
    for {set stop 0} {$stop < 8} {incr stop} {
      set inst [tile $stop]
      set transform [$inst getTransform]
      foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            if {![dict exists $grids $layer]} {
              continue
            }
            lassign [dict get $grids $layer] axis origin step
            set shape [odb::Rect]
            $shape init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $transform apply $shape
            set center [expr {$axis eq "x" ? ([$shape xMin] + [$shape xMax]) / 2 : ([$shape yMin] + [$shape yMax]) / 2}]
            set off [expr {($center - $origin) % $step}]
            set off [expr {min($off, $step - $off)}]
            incr pins
            if {$off != 0} {
              lappend wrong [format "u_stop%d/%s %d nm off %s" $stop [$mterm getName] $off $layer]
            }
          }
        }
      }
    }
    if {$pins == 0} {
      error "no tile pins on M4 to M6"
    }
    if {[llength $wrong] > 0} {
      list 0 "[llength $wrong] of $pins pins off the top's tracks, first [lindex $wrong 0]"
    } else {
      list 1 "all $pins side and edge pins of the tiles on the top's tracks"
    }
  }

  # ROUTING LAYERS
  rule routing_layers {
    check_routing_layers M2 M7
  }

  # SUPPLY LAYERS
  # M7 is kept for signals. The channels' rails rise to the M8 and M9 straps
  # through M5 straps, and M3, M4 and M6 stay free for the channels' signals.
  # The top's own supply pins are not specified, so their layers are free.
  rule supply_layers {
    check_supply_layers {M1 M2 M5 M8 M9} {}
  }

  # END CHANNEL CROSSINGS
  # A net that joins the rows near an end must turn inside that end channel
  # on the vertical layers, since the top routes over the tiles only on M7.
  # Counted are nets with a pin in the channel or on a tile edge facing it
  # and pins on both sides of the middle of the channel between the rows.
  # The router keeps a quarter of the tracks.
  rule end_channels {
    set low [layer_level [setting MIN_ROUTING_LAYER]]
    set high [layer_level [setting MAX_ROUTING_LAYER]]
    set middle [expr {([[[tile 0] getBBox] yMin] + [[[tile 7] getBBox] yMax]) / 2}]
    set ends [list \
      west [$die xMin] [expr {min([[[tile 0] getBBox] xMin], [[[tile 7] getBBox] xMin])}] \
      east [expr {max([[[tile 3] getBBox] xMax], [[[tile 4] getBBox] xMax])}] [$die xMax]]
    set figures {}
    set ok 1
    foreach {end x0 x1} $ends {
      set tracks 0
      foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "VERTICAL"
            && [$layer getRoutingLevel] >= $low && [$layer getRoutingLevel] <= $high} {
          incr tracks [expr {($x1 - $x0) / [$layer getPitch]}]
        }
      }
      set usable [expr {int(0.75 * $tracks)}]
      set crossing 0
      foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
          continue
        }
        set boxes {}
        foreach iterm [$net getITerms] {
          lappend boxes [$iterm getBBox]
        }
        foreach bterm [$net getBTerms] {
          foreach bpin [$bterm getBPins] {
            lappend boxes {*}[$bpin getBoxes]
          }
        }
        set inside 0
        set above 0
        set below 0
        foreach box $boxes {
          if {[$box xMax] >= $x0 && [$box xMin] <= $x1} {
            set inside 1
          }
          if {[$box yMin] > $middle} {
            set above 1
          }
          if {[$box yMax] < $middle} {
            set below 1
          }
        }
        if {$inside && $above && $below} {
          incr crossing
        }
      }
      if {$crossing > $usable} {
        set ok 0
      }
      lappend figures [format "%s %d nets on %d of %d tracks" $end $crossing $usable $tracks]
    }
    list $ok [join $figures ", "]
  }

  # PIN LAYERS
  rule pin_layers {
    check_pin_layers [list [list signal {M2 M3 M4 M5 M6 M7} [signal_ports]]]
  }

  # TOP PIN EDGES
  # Agent ports and the tiles' scan ports sit beside their own tile,
  # pass-through ports at the ends of their rows, and the rest on the side
  # edges near the middle channel.
  rule pin_edges {
    set widths {}
    foreach bterm [signal_ports] {
      set base [port_base [$bterm getName]]
      dict set widths $base [expr {max([port_bit [$bterm getName]] + 1, [dict exists $widths $base] ? [dict get $widths $base] : 0)}]
    }
    set wrong {}
    set count 0
    foreach bterm [signal_ports] {
      set name [$bterm getName]
      set base [port_base $name]
      if {[string match ag_* $base]} {
        set stop [expr {[port_bit $name] / ([dict get $widths $base] / 8)}]
        set allowed [expr {$stop < 4 ? "north" : "south"}]
      } elseif {$base in {scan_in scan_out} && [port_bit $name] < 128} {
        set allowed [expr {[port_bit $name] / 16 < 4 ? "north" : "south"}]
      } elseif {$base in {pt_in pt_out}} {
        set allowed west
      } elseif {$base in {pt_east_in pt_east_out}} {
        set allowed east
      } else {
        set allowed {west east}
      }
      set actual [pin_edge [pin_shape $bterm]]
      incr count
      if {$actual ni $allowed} {
        lappend wrong "$name on $actual, not [join $allowed { or }]"
      }
    }
    if {$count == 0} {
      error "no signal ports"
    }
    if {[llength $wrong] > 0} {
      list 0 "[llength $wrong] of $count pins off their edge, first [lindex $wrong 0]"
    } else {
      list 1 "$count pins on their edges"
    }
  }

  # TOP CHAINS
  set flops [flops_of [$block getInsts]]
  set top_chains {}
  set controller {}
  rule scan_chains {
    set ::top_chains [trace_chains {128 129 130 131 132 133}]
    describe_chains $::top_chains
    set lengths [chain_lengths $::top_chains]
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    list [expr {$longest <= 400 && $shortest > 0}] \
      "6 chains on scan_in\[133:128\] of $shortest to $longest flops (400 at most)"
  }

  # The controller's chain shifts on both edges of clk_test. A falling-edge
  # flop after a rising-edge one would take the same bit in the same period
  # and add no shift stage, so the falling-edge flops must come first.
  rule controller_chain {
    set ::controller [logic_chain scan_tcc_in scan_tcc_out]
    set roots {}
    set falling 0
    set links 0
    set previous 1
    foreach flop $::controller {
      lassign [trace_back [$flop findITerm CLK]] root inversion
      dict set roots $root 1
      set edge [expr {$inversion ^ [string match DFFL* [master_of $flop]]}]
      incr falling $edge
      if {$edge && !$previous} {
        incr links
      }
      set previous $edge
    }
    set roots [dict keys $roots]
    list [expr {[llength $::controller] == 8 && $falling == 4 && $links == 0 && $roots eq "clk_test"}] \
      "[llength $::controller] flops (8), $falling on the falling edge (4), $links rising-to-falling links,\
      clocked from [join $roots {, }] (clk_test)"
  }

  # Every flop of the top is a scan flop on one of its chains or a flop of
  # the controller's own chain.
  rule chain_coverage {
    if {[llength $top_chains] == 0 || [llength $controller] == 0} {
      error "top chains not traced"
    }
    set scan {}
    set plain {}
    foreach flop $flops {
      if {[string match SDFH* [master_of $flop]]} {
        lappend scan $flop
      } elseif {$flop ni $controller} {
        lappend plain [$flop getName]
      }
    }
    lassign [chain_coverage $top_chains $scan] missing repeated spares spares_missing
    set figure "$missing scan flops off chains ($spares_missing spare), $repeated on two, $spares spare flops on chains,\
      [llength $plain] other flops off the controller chain"
    if {[llength $plain] > 0} {
      append figure ", first [lindex $plain 0]"
    }
    list [expr {$missing == 0 && $repeated == 0 && [llength $plain] == 0}] $figure
  }

  rule scan_clocks {
    if {[llength $top_chains] == 0} {
      error "top chains not traced"
    }
    lassign [chain_clocks $top_chains] roots crossings
    set latches 0
    foreach chain $top_chains {
      incr latches [lindex $chain 2]
    }
    list [expr {[llength $roots] == 1 && $crossings == 0 && $latches == 0}] \
      "top chains clocked from [join $roots {, }], $crossings chains cross clocks, $latches lockup latches"
  }

  # TILE CHAINS AT THE TOP
  # Chain c of stop s runs from scan_in[12s+c] to scan_out[12s+c].
  rule tile_chains {
    set wrong {}
    for {set stop 0} {$stop < 8} {incr stop} {
      for {set chain 0} {$chain < 16} {incr chain} {
        set index [expr {16 * $stop + $chain}]
        set expected "u_stop$stop/scan_in\[$chain\]"
        lassign [trace_chain [port_net "scan_in\[$index\]"]] chain_flops latches end
        if {[llength $chain_flops] > 0 || $end ne [list block $expected]} {
          lappend wrong "scan_in\[$index\] reaches [lindex $end 1]"
        }
        set pin [[tile $stop] findITerm "scan_out\[$chain\]"]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
          lappend wrong "u_stop$stop/scan_out\[$chain\] unconnected"
          continue
        }
        lassign [trace_chain [$pin getNet]] chain_flops latches end
        if {[llength $chain_flops] > 0 || $end ne [list port "scan_out\[$index\]"]} {
          lappend wrong "u_stop$stop/scan_out\[$chain\] reaches [lindex $end 1]"
        }
      }
    }
    if {[llength $wrong] > 0} {
      list 0 "[llength $wrong] of 192 tile chain ends misjoined, first [lindex $wrong 0]"
    } else {
      list 1 "128 tile chains joined to scan_in\[127:0\] and scan_out\[127:0\]"
    }
  }
}

finish
