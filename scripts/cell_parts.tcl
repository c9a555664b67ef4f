proc fail {message} {
  puts "FAIL cell_parts         $message"
  puts "CELL PARTS FAIL"
  exit 1
}

# INPUTS
if {![info exists ::env(PARTS_DB)] || ![file readable $::env(PARTS_DB)]} {
  fail "cannot read the database [expr {[info exists ::env(PARTS_DB)] ? $::env(PARTS_DB) : {(PARTS_DB unset)}}]"
}
set database $::env(PARTS_DB)
if {[string match *.def $database]} {
  if {![info exists ::env(PARTS_LEFS)] || [llength $::env(PARTS_LEFS)] == 0} {
    fail "a DEF needs PARTS_LEFS"
  }
  foreach lef $::env(PARTS_LEFS) {
    read_lef $lef
  }
  read_def $database
} else {
  read_db $database
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no design in $database"
}

# NAMES BEFORE THE ECO
# With PARTS_NAMES set, the script only lists the instances of the database,
# which a later call reads as the layout before the hold ECO.
if {[info exists ::env(PARTS_NAMES)] && $::env(PARTS_NAMES) ne ""} {
  set channel [open $::env(PARTS_NAMES) w]
  foreach inst [$block getInsts] {
    puts $channel [$inst getName]
  }
  close $channel
  puts "CELL PARTS NAMES [llength [$block getInsts]] instances of [$block getName]"
  exit 0
}

set before {}
set split_eco 0
if {[info exists ::env(PARTS_BEFORE)] && $::env(PARTS_BEFORE) ne ""} {
  if {![file readable $::env(PARTS_BEFORE)]} {
    fail "cannot read the names before the ECO, $::env(PARTS_BEFORE)"
  }
  set channel [open $::env(PARTS_BEFORE)]
  foreach name [split [string trim [read $channel]] \n] {
    dict set before $name 1
  }
  close $channel
  if {[dict size $before] == 0} {
    fail "no names in $::env(PARTS_BEFORE)"
  }
  set split_eco 1
}

# PARTS BY HIERARCHY
# Synthesis flattens the top, so only registers and kept cells carry the
# hierarchical name of their unit.
proc unit_part {name} {
  if {![regexp {^([^./]+)[./]} $name -> prefix]} {
    return ""
  }
  switch -regexp -- $prefix {
    {^u_bank[0-7]$}  { return "counter bank [string index $prefix end]" }
    {^u_wrap_}       { return "wrap-around registers" }
    {^u_regport$}    { return "register port" }
    {^u_tcc$}        { return "test clock controller" }
    {^u_reset$}      { return "reset synchronizers" }
    default          { return "unit $prefix" }
  }
}

# PARTS BY THE FLOW'S NAMES
# Cells that the layout flow inserts, named by the step that made them.
proc flow_part {name} {
  switch -regexp -- $name {
    {_port_buffer$}                 { return "port buffers" }
    {^scan_out_buffer_}             { return "chain end buffers" }
    {^spare_}                       { return "spare cells" }
    {^clkbuf_}                      { return "clock tree buffers" }
    {_clock_delay[0-9]*$}           { return "clock balance buffers" }
    {_clock_trim[0-9]*$}            { return "clock balance buffers" }
    {^u_stop[0-7]_[0-9]+$}          { return "stop number ties" }
    {^hold[0-9]+$}                  { return "hold buffers" }
    {^rebuffer[0-9]+$}              { return "repair buffers (setup)" }
    {^split[0-9]+$}                 { return "repair buffers (setup)" }
    {^load_slew[0-9]+$}             { return "repair buffers (slew and load)" }
    {^(max_cap|max_length|wire)[0-9]+$} { return "repair buffers (slew and load)" }
  }
  return ""
}

# Synthesized cells and gates that the repair remapped are logic of a part.
proc is_logic {name} {
  return [regexp {^(_[0-9]+_|remap[0-9]+)$} $name]
}

# CONNECTIVITY
# A logic cell belongs to the parts whose registers or kept cells it drives,
# through any other logic and buffers. Where it drives only tiles and ports,
# the registers that drive it decide instead.
proc signal_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    return "NULL"
  }
  return $net
}

proc stop_at {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return "tiles"
  }
  set name [$inst getName]
  if {[$master isSequential] || (![is_logic $name] && [flow_part $name] eq "")} {
    set part [unit_part $name]
    return [expr {$part eq "" ? "cell $name" : $part}]
  }
  return ""
}

proc reach {inst direction} {
  set key "$direction [$inst getId]"
  if {[info exists ::reached($key)]} {
    return $::reached($key)
  }
  set ::reached($key) {}
  set parts {}
  foreach iterm [$inst getITerms] {
    if {$direction eq "forward" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
      continue
    }
    set net [signal_net $iterm]
    if {$net eq "NULL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {$direction eq "forward" ? ![$other isInputSignal] : ![$other isOutputSignal]} {
        continue
      }
      set next [$other getInst]
      set stop [stop_at $next]
      if {$stop ne ""} {
        dict set parts $stop 1
      } else {
        foreach part [reach $next $direction] {
          dict set parts $part 1
        }
      }
    }
    foreach bterm [$net getBTerms] {
      dict set parts "port [$bterm getName]" 1
    }
  }
  set ::reached($key) [lsort [dict keys $parts]]
  return $::reached($key)
}

# Logic that reaches several banks and nothing else is the register chain
# between them. Logic that fans one port out to several parts is named by
# that port (scan_en[0], say).
proc logic_part {inst} {
  set shared {}
  foreach direction {forward backward} {
    set parts [lsearch -all -inline -not -regexp [reach $inst $direction] {^(tiles|port .*)$}]
    if {[llength $parts] > 1 && [llength [lsearch -all -inline -not -glob $parts {counter bank *}]] == 0} {
      set parts [list "counter bank chain"]
    }
    if {[llength $parts] == 1} {
      return [lindex $parts 0]
    }
    if {[llength $parts] > 1 && $shared eq ""} {
      set shared $parts
    }
  }
  set ports [lsearch -all -inline -glob [reach $inst backward] {port *}]
  if {$shared ne "" && [llength $ports] == 1 && [llength [reach $inst backward]] == 1} {
    return "fan-out of [lindex $ports 0] to several parts"
  }
  if {$shared ne ""} {
    set shared [lsort -unique [lmap part $shared {regsub {^counter bank ([0-7]|chain)$} $part "counter banks"}]]
    puts "shared logic: [$inst getName] ([[$inst getMaster] getName]) reaches [join $shared {, }]"
    return "logic shared by [join $shared {, }]"
  }
  return "logic between ports and tiles"
}

# COUNT
set counted {}
set physical {}
set banks {}
set remapped {}
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set type [$master getType]
  if {[$master isBlock]} {
    dict incr physical "tiles (counted at their own level)"
    continue
  }
  if {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    dict incr physical "tap cells"
    continue
  }
  if {$type eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    dict incr physical [expr {[string match DECAP* [$master getName]] ? "decap cells" : "fill cells"}]
    continue
  }
  incr total
  set part [flow_part $name]
  if {$part eq "" && [is_logic $name]} {
    set part [logic_part $inst]
    if {[string match remap* $name]} {
      dict incr remapped [regsub {^counter bank ([0-7]|chain)$} $part "counter banks"]
    }
  } elseif {$part eq ""} {
    set part [unit_part $name]
    if {$part eq ""} {
      set part "unclassified: $name"
    }
  }
  if {$part eq "hold buffers" && $split_eco} {
    set part [expr {[dict exists $before $name] ? "hold buffers (flow)" : "hold buffers (ECO)"}]
  }
  if {[regexp {^counter bank ([0-7]|chain)$} $part -> bank]} {
    dict incr banks $bank
    set part "counter banks"
  }
  dict incr counted $part
}
if {$total == 0} {
  fail "no placed cells in [$block getName]"
}

# TABLE
set order {"port buffers" "counter banks" "wrap-around registers" "register port" "test clock controller"
  "reset synchronizers" "stop number ties" "chain end buffers" "spare cells" "clock tree buffers" "clock balance buffers"
  "hold buffers" "hold buffers (flow)" "hold buffers (ECO)" "repair buffers (setup)" "repair buffers (slew and load)"}
foreach part [lsort [dict keys $counted]] {
  if {$part ni $order} {
    lappend order $part
  }
}
puts "[$block getName] in $database"
puts [format "%-44s %7s" "part" "cells"]
set sum 0
foreach part $order {
  if {[dict exists $counted $part]} {
    set count [dict get $counted $part]
    puts [format "%-44s %7d" $part $count]
    incr sum $count
  }
}
puts [format "%-44s %7d" "placed cells" $sum]
puts ""
puts "not counted:"
foreach part [lsort [dict keys $physical]] {
  puts [format "  %-42s %7d" $part [dict get $physical $part]]
}
puts ""
puts "counter banks by stop: [join [lmap bank [lsort [dict keys $banks]] {format {%s %d} $bank [dict get $banks $bank]}] {, }]"
if {[dict size $remapped] > 0} {
  puts "gates remapped by the repair, counted with their part: [join [lmap part [lsort [dict keys $remapped]] {format {%s %d} $part [dict get $remapped $part]}] {, }]"
}
if {!$split_eco} {
  puts "hold buffers of the flow and of the ECO are counted together (no layout before the ECO given)"
}

# AGAINST SIGN-OFF
# A sign-off report of the same layout must give the same total.
if {$sum != $total} {
  fail "the parts add up to $sum of $total cells"
}
if {[info exists ::env(PARTS_REPORT)] && $::env(PARTS_REPORT) ne ""} {
  if {![file readable $::env(PARTS_REPORT)]} {
    fail "cannot read the sign-off report $::env(PARTS_REPORT)"
  }
  set channel [open $::env(PARTS_REPORT)]
  set text [read $channel]
  close $channel
  if {![regexp {"placed_cells": ([0-9]+)} $text -> reported]} {
    fail "no placed_cells in $::env(PARTS_REPORT)"
  }
  if {$reported != $sum} {
    fail "the parts add up to $sum cells, sign-off counted $reported in $::env(PARTS_REPORT)"
  }
  puts "PASS cell_parts         $sum cells, as sign-off counted in $::env(PARTS_REPORT)"
} else {
  puts "PASS cell_parts         $sum cells in the parts"
}
puts "CELL PARTS PASS"
exit 0
