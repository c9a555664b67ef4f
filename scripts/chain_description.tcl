foreach name {CHAIN_LEVEL CHAIN_DB CHAIN_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set level $::env(CHAIN_LEVEL)
set database $::env(CHAIN_DB)
set out $::env(CHAIN_OUT)
if {$level ni {bf_tile bf_ring}} {
  error "unknown level $level"
}

# The controller's chain runs through logic, which is evaluated from the cell
# functions in the Liberty files.
if {$level eq "bf_ring"} {
  foreach library $::env(CHAIN_LIBS) {
    read_liberty $library
  }
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set stage [file rootname [file tail $database]]
file mkdir $out

proc microns {dbu} {
  return [format %.3f [expr {double($dbu) / $::dbu}]]
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

# PIN ORDER
# Each port is given by the edge it touches, its layer and the centre of its
# shape, ordered along each edge from south to north or west to east.
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes $box
    }
  }
  if {[llength $shapes] == 0} {
    error "port [$bterm getName] has no pin"
  }
  foreach box $shapes {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list \
      west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
      south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
    set edge [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    set along [expr {$edge in {west east} ? $y : $x}]
    lappend pins [list $edge $along [$bterm getName] [string tolower [$bterm getIoType]] \
      [[$box getTechLayer] getName] [microns $x] [microns $y]]
  }
}
set pins [lsort -integer -index 1 $pins]
set pins [lsort -command {apply {{a b} {
  expr {[lsearch {west north east south} [lindex $a 0]] - [lsearch {west north east south} [lindex $b 0]]}
}}} $pins]

set file [open $out/pins.txt w]
puts $file "# $level pin order from $stage, die [microns [$die dx]] x [microns [$die dy]] um"
puts $file "# positions are pin centres in um from the die's lower left corner"
puts $file [format "%-6s %-24s %-6s %-5s %10s %10s" "# edge" port direction layer x y]
foreach pin $pins {
  lassign $pin edge along name direction layer x y
  puts $file [format "%-6s %-24s %-6s %-5s %10s %10s" $edge $name $direction $layer $x $y]
}
close $file
puts "Pin order: [llength $pins] pins in $out/pins.txt"

# SCAN PATH WALK
# Buffers, hold buffers and inverters may sit between two chain elements.
# The value is the inversion, or -1 for any other cell.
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

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The chain elements that a net reaches through repeaters, each as
# {kind object inversion}: a scan flop's SI, a lockup latch's D, a scan
# output port or a tile's scan input.
proc scan_ends {net inversion} {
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
    set master [master_of $inst]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      if {[string match scan_in* $pin]} {
        lappend ends [list block $iterm $inversion]
      }
    } elseif {[string match SDF* $master] && $pin eq "SI"} {
      lappend ends [list flop $inst $inversion]
    } elseif {[regexp {^(DLL|DHL)} $master] && $pin eq "D"} {
      lappend ends [list latch $inst $inversion]
    } elseif {[repeater $inst] >= 0} {
      set output [output_iterm $inst]
      lappend ends {*}[scan_ends [$output getNet] [expr {$inversion ^ [repeater $inst]}]]
    }
  }
  return $ends
}

# Follows a chain from a net to a port or tile pin. Returns the elements in
# order ({flop name} or {latch name}), the end and the inversion.
proc walk_chain {net} {
  set elements {}
  set inversion 0
  set seen {}
  while 1 {
    set ends [scan_ends $net 0]
    if {[llength $ends] != 1} {
      error "chain forks or stops on [$net getName] after [llength $elements] elements"
    }
    lassign [lindex $ends 0] kind object step
    set inversion [expr {$inversion ^ $step}]
    switch $kind {
      flop - latch {
        if {[dict exists $seen [$object getName]]} {
          error "chain loops at [$object getName]"
        }
        dict set seen [$object getName] 1
        lappend elements [list $kind [$object getName]]
        set output [output_iterm $object]
        if {[[$output getMTerm] getName] eq "QN"} {
          set inversion [expr {$inversion ^ 1}]
        }
        set net [$output getNet]
      }
      port {
        return [list $elements [list port $object] $inversion]
      }
      block {
        set name "[[$object getInst] getName]/[[$object getMTerm] getName]"
        return [list $elements [list block $name] $inversion]
      }
    }
  }
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no connected port $name"
  }
  return [$bterm getNet]
}

proc count_kind {elements kind} {
  set count 0
  foreach element $elements {
    if {[lindex $element 0] eq $kind} {
      incr count
    }
  }
  return $count
}

# CLOCK ROOTS
# A clock pin is traced back through repeaters and clock gates to a port or
# to the cell that makes the clock. At the top that is a clock select of the
# test clock controller, whose name gives the phase.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return unconnected
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return "undriven [$net getName]"
    }
    set inst [$driver getInst]
    if {[repeater $inst] >= 0} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* [master_of $inst]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [$inst getName]
    }
  }
  error "clock tree deeper than 64 stages"
}

proc root_clock {root} {
  set root [string map {\\ {}} $root]
  if {$root eq "clk"} {
    return clk
  }
  if {[regexp {^u_tcc\.g_phase\[([0-3])\]\.u_mux\.} $root -> phase]} {
    return clk_sh$phase
  }
  if {[string match u_tcc.u_regport_mux.* $root]} {
    return clk_sh0
  }
  error "clock root $root is not a shift phase"
}

# The clock of a chain, from the roots of all its flops and latches.
proc chain_clock {elements} {
  set clocks {}
  foreach element $elements {
    set inst [$::block findInst [lindex $element 1]]
    dict set clocks [root_clock [clock_root [$inst findITerm CLK]]] 1
  }
  return [join [lsort [dict keys $clocks]] +]
}

# The enable of a chain, from the roots of its flops' SE pins.
proc chain_enable {elements} {
  set enables {}
  foreach element $elements {
    if {[lindex $element 0] eq "flop"} {
      set inst [$::block findInst [lindex $element 1]]
      dict set enables [clock_root [$inst findITerm SE]] 1
    }
  }
  return [join [lsort [dict keys $enables]] +]
}

# CHAIN LINES
proc chain_line {index scan_in scan_out clock enable length inversion latches {reference {}}} {
  string trimright [format "chain %-4s %-14s %-15s %-9s %-12s %4d %2d %2d  %s" \
    $index $scan_in $scan_out $clock $enable $length $inversion $latches $reference]
}

set chains {}
set orders {}

if {$level eq "bf_tile"} {

  # TILE CHAINS
  set indices {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
      lappend indices $index
    }
  }
  foreach index [lsort -integer $indices] {
    lassign [walk_chain [port_net "scan_in\[$index\]"]] elements end inversion
    if {$end ne [list port "scan_out\[$index\]"]} {
      error "scan_in\[$index\] ends at [lindex $end 1]"
    }
    set length [count_kind $elements flop]
    lappend chains [chain_line $index "scan_in\[$index\]" "scan_out\[$index\]" [chain_clock $elements] \
      [chain_enable $elements] $length $inversion [count_kind $elements latch]]
    lappend orders $index $elements
  }

} else {

  # TILE CHAINS AT THE TOP
  # Each is listed by the tile's own description, with the top's ports, the
  # phase of the tile's clock pin and any inversion between port and tile.
  set tile_chains {}
  set tile_orders {}
  set file [open $::env(CHAIN_TILE_DESCRIPTION)]
  foreach line [split [read $file] \n] {
    if {[regexp {^chain\s+(\d+)\s+\S+\s+\S+\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+(\d+)} $line -> index length inversion latches]} {
      dict set tile_chains $index [list $length $inversion $latches]
    } elseif {[regexp {^(flop|latch)\s+(\d+)\s+(\d+)\s+(\S+)$} $line -> kind index position name]} {
      if {$position != ([dict exists $tile_orders $index] ? [llength [dict get $tile_orders $index]] : 0)} {
        error "tile chain $index lists position $position out of order"
      }
      dict lappend tile_orders $index [list $kind $name]
    }
  }
  close $file
  set tile_width [dict size $tile_chains]
  if {$tile_width == 0} {
    error "no chains in $::env(CHAIN_TILE_DESCRIPTION)"
  }

  set stops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [regexp {^u_stop(\d+)$} [$inst getName] -> stop]} {
      lappend stops $stop
    }
  }
  foreach stop [lsort -integer $stops] {
    set tile [$block findInst u_stop$stop]
    set clock [root_clock [clock_root [$tile findITerm clk]]]
    set enable [clock_root [$tile findITerm scan_en]]
    for {set chain 0} {$chain < $tile_width} {incr chain} {
      set index [expr {$tile_width * $stop + $chain}]
      lassign [walk_chain [port_net "scan_in\[$index\]"]] elements end in_inversion
      if {[llength $elements] > 0 || $end ne [list block "u_stop$stop/scan_in\[$chain\]"]} {
        error "scan_in\[$index\] reaches [lindex $end 1] after [llength $elements] elements"
      }
      lassign [walk_chain [[$tile findITerm "scan_out\[$chain\]"] getNet]] elements end out_inversion
      if {[llength $elements] > 0 || $end ne [list port "scan_out\[$index\]"]} {
        error "u_stop$stop/scan_out\[$chain\] reaches [lindex $end 1] after [llength $elements] elements"
      }
      lassign [dict get $tile_chains $chain] length inversion latches
      set inversion [expr {$inversion ^ $in_inversion ^ $out_inversion}]
      lappend chains [chain_line $index "scan_in\[$index\]" "scan_out\[$index\]" $clock $enable \
        $length $inversion $latches "bf_tile u_stop$stop chain $chain"]

      # The tile's own order, under the stop's instance name.
      if {![dict exists $tile_orders $chain]} {
        error "tile chain $chain has no order in $::env(CHAIN_TILE_DESCRIPTION)"
      }
      set elements [lmap element [dict get $tile_orders $chain] {
        list [lindex $element 0] "u_stop$stop/[lindex $element 1]"
      }]
      if {[count_kind $elements flop] != $length} {
        error "tile chain $chain lists [count_kind $elements flop] flops in its order, not $length"
      }
      lappend orders $index $elements
    }
  }

  # TOP CHAINS
  set indices {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] && $index >= $tile_width * [llength $stops]} {
      lappend indices $index
    }
  }
  foreach index [lsort -integer $indices] {
    lassign [walk_chain [port_net "scan_in\[$index\]"]] elements end inversion
    if {$end ne [list port "scan_out\[$index\]"]} {
      error "scan_in\[$index\] ends at [lindex $end 1]"
    }
    lappend chains [chain_line $index "scan_in\[$index\]" "scan_out\[$index\]" [chain_clock $elements] \
      [chain_enable $elements] [count_kind $elements flop] $inversion [count_kind $elements latch]]
    lappend orders $index $elements
  }

  # CONTROLLER CHAIN
  # Its flops are plain flops with a shift select in front of D. With
  # scan_tcc_en high each D follows exactly one source (the chain input or
  # the flop before) up to an inversion, which is found by evaluating the
  # D cone for both values of that source under random values elsewhere.
  set constants {scan_tcc_en 1 test_mode 1}

  proc cell_function {inst pin} {
    set cell [sta::find_liberty_cell [master_of $inst]]
    if {$cell eq "NULL" || $cell eq ""} {
      error "no Liberty cell [master_of $inst]"
    }
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
      set port [$ports next]
      if {[$port bus_name] eq $pin} {
        set function [$port function]
        if {$function eq ""} {
          error "[master_of $inst]/$pin has no function"
        }
        set expression [string map {* " && " & " && " + " || " | " || "} $function]
        return [regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $expression {$inputs(\1)}]
      }
    }
    error "no pin $pin on [master_of $inst]"
  }

  # Value of a net for one assignment of the free sources.
  proc net_value {net depth} {
    upvar #0 assignment assignment
    set name [$net getName]
    if {[dict exists $assignment $name]} {
      return [dict get $assignment $name]
    }
    if {$depth > 40} {
      error "logic deeper than 40 cells at $name"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
        if {[dict exists $::constants $port]} {
          set value [dict get $::constants $port]
        } else {
          set value [expr {int(rand() * 2)}]
        }
        dict set assignment $name $value
        return $value
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "undriven net $name"
    }
    set inst [$driver getInst]
    if {[regexp {^(DFF|SDF|DLL|DHL|ICG)} [master_of $inst]]} {
      set value [expr {int(rand() * 2)}]
    } else {
      array set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set inputs([[$iterm getMTerm] getName]) [net_value [$iterm getNet] [expr {$depth + 1}]]
        }
      }
      set value [expr {[expr [cell_function $inst [[$driver getMTerm] getName]]] ? 1 : 0}]
    }
    dict set assignment $name $value
    return $value
  }

  # The inversion from a source net to a sink net, or -1 where the sink does
  # not follow the source alone. Both values of the source see the same
  # random values elsewhere, because the cone is evaluated in the same order.
  proc follows {source sink} {
    set inversion -1
    for {set trial 1} {$trial <= 16} {incr trial} {
      set values {}
      foreach value {0 1} {
        expr {srand($trial)}
        set ::assignment [dict create [$source getName] $value]
        lappend values [net_value $sink 0]
      }
      lassign $values low high
      if {$low == $high || ($inversion >= 0 && $inversion != $low)} {
        return -1
      }
      set inversion $low
    }
    return $inversion
  }

  set plain {}
  foreach inst [$block getInsts] {
    if {[regexp {^DFF} [master_of $inst]]} {
      lappend plain $inst
    }
  }
  set elements {}
  set inversion 0
  set source [port_net scan_tcc_in]
  set sink [port_net scan_tcc_out]
  while {[follows $source $sink] < 0} {
    set next {}
    foreach flop $plain {
      set step [follows $source [[$flop findITerm D] getNet]]
      if {$step >= 0} {
        lappend next $flop $step
      }
    }
    if {[llength $next] != 2} {
      error "controller chain forks or stops after [llength $elements] flops"
    }
    lassign $next flop step
    if {[list flop [$flop getName]] in $elements} {
      error "controller chain loops at [$flop getName]"
    }
    lappend elements [list flop [$flop getName]]
    set output [output_iterm $flop]
    set inversion [expr {$inversion ^ $step ^ ([[$output getMTerm] getName] eq "QN")}]
    set source [$output getNet]
  }
  set inversion [expr {$inversion ^ [follows $source $sink]}]
  set clocks {}
  foreach element $elements {
    dict set clocks [clock_root [[$block findInst [lindex $element 1]] findITerm CLK]] 1
  }
  lappend chains [chain_line tcc scan_tcc_in scan_tcc_out [join [dict keys $clocks] +] scan_tcc_en \
    [llength $elements] $inversion 0]
  lappend orders tcc $elements
}

# SHIFT CONDITIONS
# The ports that each shift mode's constraints hold by case analysis, which
# the tester holds through the shift. The project's sourced constraint files
# are followed, the sign-off's helpers outside the checkout are not.
proc case_values {path} {
  set values {}
  set file [open $path]
  set text [read $file]
  close $file
  foreach line [split $text \n] {
    if {[regexp {^\s*source\s+(\S+)} $line -> sourced]} {
      if {[file pathtype $sourced] eq "relative"} {
        lappend values {*}[case_values $sourced]
      }
    } elseif {[regexp {^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^\]\}]+)\}?\]} $line -> value patterns]} {
      foreach pattern $patterns {
        set matched 0
        foreach bterm [$::block getBTerms] {
          if {[string match [string map {[ \\[ ] \\]} $pattern] [$bterm getName]]} {
            lappend values [$bterm getName] $value
            incr matched
          }
        }
        if {$matched == 0} {
          error "$path holds $pattern, which names no port"
        }
      }
    }
  }
  return $values
}

set holds {}
if {[info exists ::env(CHAIN_SHIFT_MODES)]} {
  foreach entry $::env(CHAIN_SHIFT_MODES) {
    lassign [split $entry :] mode files
    set values {}
    foreach path [split $files ,] {
      lappend values {*}[case_values $path]
    }
    if {[llength $values] == 0} {
      error "mode $mode holds no port by case analysis"
    }
    dict for {port value} $values {
      lappend holds [format "hold %-10s %-14s %s" $mode $port $value]
    }
  }
}

# SHIFT CLOCKS
# Every chain shifts at 10 ns. The four phases of clk_test rise 2.5 ns apart.
set shift_period 10.0
set phase_step 2.5
set shift_clocks {}
foreach line $chains {
  set clock [lindex $line 4]
  if {[regexp {^clk_sh(\d)$} $clock -> phase]} {
    dict set shift_clocks $clock [expr {$phase * $phase_step}]
  } else {
    dict set shift_clocks $clock 0.0
  }
}

# DESCRIPTION
set file [open $out/chains.txt w]
puts $file "# $level scan chains from $stage"
puts $file "#"
puts $file "# A chain shifts on its clock with its enable high, one bit a cycle from"
puts $file "# scan_in to scan_out. Inversion 1 means that scan_out shows each loaded bit"
puts $file "# inverted, because the scan flops have only the inverting output QN."
puts $file "# clk_sh0 to clk_sh3 are the four shift phases of clk_test, phase p rising"
puts $file "# 2.5 ns after phase 0. The tile's chains run on the tile's clk, which is"
puts $file "# its stop's phase at the top. Within each 10 ns cycle the tester captures"
puts $file "# the phases in this order:"
puts $file ""
puts $file "capture_order clk_sh0 clk_sh1 clk_sh2 clk_sh3"
puts $file ""
puts $file "# SHIFT CLOCKS"
puts $file "# clock, rising edge within the shift cycle (ns), shift cycle (ns)"
foreach {clock offset} [lsort -stride 2 $shift_clocks] {
  puts $file [format "shift_clock %-9s %4.1f %5.1f" $clock $offset $shift_period]
}
puts $file ""
puts $file "# SHIFT CONDITIONS"
puts $file "# mode, port and the value that the tester holds on it through the shift"
foreach line $holds {
  puts $file $line
}
puts $file ""
puts $file "# CHAINS"
puts $file "# index scan_in scan_out clock enable length inversion lockup_latches \[tile reference\]"
puts $file "# Length counts the scan flops, which is the number of shift cycles from"
puts $file "# scan_in to scan_out. Inversion is the parity of the inverting stages."
if {$level eq "bf_ring"} {
  puts $file "# The controller's chain (tcc) starts with the four phase enables, which"
  puts $file "# shift on the falling edge of clk_test, so scan_tcc_in is taken half a"
  puts $file "# cycle after the rising edge. The last four bits shifted in must be 0."
}
foreach line $chains {
  puts $file $line
}
puts $file ""
puts $file "# ORDER FROM SCAN_IN TO SCAN_OUT"
puts $file "# kind chain position instance"
puts $file "# Position 0 takes scan_in. The bit applied before shift edge j is held at"
puts $file "# position p after edge j + p, and the last flop drives scan_out. A latch"
puts $file "# is a lockup latch, which takes no shift cycle of its own."
foreach {index elements} $orders {
  set position 0
  foreach element $elements {
    puts $file "[lindex $element 0] $index $position [string map {\\ {}} [lindex $element 1]]"
    incr position
  }
}
close $file

foreach line $chains {
  puts $line
}
puts "Chain description: [llength $chains] chains in $out/chains.txt"
