set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set first_index $::env(SCAN_FIRST_INDEX)
set max_length $::env(SCAN_MAX_LENGTH)

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc is_tie {inst} {
  return [string match TIE* [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A scan input may already drive a port buffer, whose output then feeds the chain.
proc chain_input_net {name} {
  set net [port_net $name]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    set buffer [[lindex $loads 0] getInst]
    return [[$buffer findITerm Y] getNet]
  }
  if {[llength $loads] > 0} {
    error "scan input $name already drives logic"
  }
  return $net
}

# Sign-off asks for a buffer at every port that switches, and the port
# buffers were placed while the scan outputs were still tied, so each output
# gets its own buffer here, placed at its pin.
proc buffer_chain_output {name net port_side} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set index [regsub -all {[^0-9]} $name ""]
  set buffer [odb::dbInst_create $block $master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_side
  lassign [[$block findBTerm $name] getFirstPinLocation] placed x y
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# The RTL ties each scan output low. The tie cell goes, and the last flop of
# the chain drives the port through a buffer, or the port buffer where there
# is one.
proc drive_chain_output {name net} {
  set port_side [port_net $name]
  set driver [net_driver $port_side]
  if {$driver eq "NULL"} {
    buffer_chain_output $name $net $port_side
    return
  }
  set inst [$driver getInst]
  if {[is_tie $inst]} {
    odb::dbInst_destroy $inst
    buffer_chain_output $name $net $port_side
    return
  }
  if {[is_buffer $inst]} {
    set input [$inst findITerm A]
    set tie_net [$input getNet]
    set tie [net_driver $tie_net]
    if {$tie eq "NULL" || ![is_tie [$tie getInst]]} {
      error "scan output $name is driven by logic"
    }
    odb::dbInst_destroy [$tie getInst]
    $input connect $net
    if {[llength [$tie_net getITerms]] == 0} {
      odb::dbNet_destroy $tie_net
    }
    return
  }
  error "scan output $name is driven by [[$inst getMaster] getName]"
}

proc port_distance {name flop} {
  set location [[[ord::get_db_block] findBTerm $name] getFirstPinLocation]
  if {![lindex $location 0]} {
    error "port $name has no pin"
  }
  lassign $location placed x y
  expr {abs($x - [lindex $flop 1]) + abs($y - [lindex $flop 2])}
}

# FLOPS BY PLACE
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    error "[$inst getName] is already stitched"
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set count [llength $flops]
if {$count > $chains * $max_length} {
  error "$count flops do not fit $chains chains of $max_length"
}

# CHAIN ORDER
# Flops are cut into equal columns from west to east. Each chain climbs the
# west half of its column and comes back down the east half, so both of its
# ends lie at the inner edge next to its ports.
set by_x [lsort -integer -index 1 $flops]
set report {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set start [expr {$chain * $count / $chains}]
  set end [expr {($chain + 1) * $count / $chains}]
  set column [lrange $by_x $start [expr {$end - 1}]]
  set middle [expr {[llength $column] / 2}]
  set up [lsort -integer -index 2 [lrange $column 0 [expr {$middle - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $column $middle end]]
  set order [concat $up $down]

  # Of the two directions, the chain takes the one with the shorter wires to its ports.
  set index [expr {$first_index + $chain}]
  set head [lindex $order 0]
  set tail [lindex $order end]
  set forward [expr {[port_distance "scan_in\[$index\]" $head] + [port_distance "scan_out\[$index\]" $tail]}]
  set backward [expr {[port_distance "scan_in\[$index\]" $tail] + [port_distance "scan_out\[$index\]" $head]}]
  if {$backward < $forward} {
    set order [lreverse $order]
  }

  # A chain must not end on a flop that matches SCAN_NOT_LAST, such as the
  # first stage of a synchronizer, so the last flop that matches none moves
  # to the end.
  if {[info exists ::env(SCAN_NOT_LAST)]} {
    for {set at [expr {[llength $order] - 1}]} {$at >= 0} {incr at -1} {
      set name [[lindex $order $at 0] getName]
      set barred 0
      foreach pattern $::env(SCAN_NOT_LAST) {
        if {[string match $pattern $name]} {
          set barred 1
        }
      }
      if {!$barred} {
        break
      }
    }
    if {$at < 0} {
      error "chain $index has no flop that may end it"
    }
    set order [concat [lreplace $order $at $at] [list [lindex $order $at]]]
  }

  set net [chain_input_net "scan_in\[$index\]"]
  set names {}
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_q_[llength $names]_$index"]
      [$inst findITerm QN] connect $net
    }
    lappend names [$inst getName]
  }
  drive_chain_output "scan_out\[$index\]" $net

  set length [llength $names]
  lappend report [list $index $length [expr {$length % 2}] $names]
}

# CHAIN DESCRIPTION
# SDFH has only QN, so a chain of odd length inverts what it shifts.
set lengths {}
set file [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $file "# chain length inverted flops (scan_in to scan_out)"
foreach entry $report {
  lassign $entry index length parity names
  puts $file "$index $length $parity [join $names { }]"
  lappend lengths $length
  puts "Scan chain $index: $length flops, inverting: $parity"
}
close $file

set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest > $max_length || $shortest < 0.9 * $longest} {
  error "scan chains from $shortest to $longest flops"
}
puts "Scan stitch: $count flops in $chains chains of $shortest to $longest"
