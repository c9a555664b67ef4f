set ::faults 0
proc fault {message} {
  puts "FAIL $message"
  incr ::faults
}
proc stop {message} {
  puts "FAIL $message"
  puts "SPARE CHECK FAIL"
  exit 1
}

# INPUTS
foreach name {SPARE_DB SPARE_GROUPS SPARE_LIST FLOW_DIR} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
foreach file [list $::env(SPARE_DB) $::env(SPARE_GROUPS)] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "no design in $::env(SPARE_DB)"
}
source $::env(FLOW_DIR)/scripts/spare_plan.tcl
source $::env(SPARE_GROUPS)
set plan [spare_plan $spare_groups]
if {[llength $plan] == 0} {
  stop "no spares planned in $::env(SPARE_GROUPS)"
}
set dbu [$block getDbUnitsPerMicron]

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# SPARES AGAINST THE PLAN
set tie_cells [dict create]
foreach {tie kind cell} $spare_ties {
  dict set tie_cells $tie $cell
}
set list [open $::env(SPARE_LIST) w]
puts $list "name\tgroup\ttype\tmaster\tx_um\ty_um"
set planned {}
foreach spare $plan {
  lassign $spare name group kind cell tie
  dict set planned $name 1
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fault "$name is missing"
    continue
  }
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  puts $list [format "%s\t%s\t%s\t%s\t%.3f\t%.3f" $name $group $kind [$master getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  if {[$master getName] ne $cell} {
    fault "$name is [$master getName], planned $cell"
    continue
  }
  if {$kind ne "flop" && ![$inst isDoNotTouch]} {
    fault "$name is not dont_touch"
  }

  # Tie cells drive spares of their own group alone.
  if {[string match tie* $kind]} {
    set net [[lindex [$inst getITerms] [lsearch -exact [lmap iterm [$inst getITerms] {$iterm isOutputSignal}] 1]] getNet]
    if {$net eq "NULL"} {
      fault "$name drives nothing"
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} {
        continue
      }
      incr loads
      if {![string match spare_${group}_* [[$iterm getInst] getName]]} {
        fault "$name drives [[$iterm getInst] getName]"
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      fault "$name drives a port"
    }
    if {$loads > $spare_tie_fanout} {
      fault "$name drives $loads pins, $spare_tie_fanout at most"
    }
    continue
  }

  # Inputs on a tie of the group, outputs of a gate open
  foreach mterm [spare_tied_inputs $master] {
    set pin "$name/[$mterm getName]"
    set net [[$inst getITerm $mterm] getNet]
    if {$net eq "NULL"} {
      fault "$pin is open"
      continue
    }
    set source [driver $net]
    if {$source eq "NULL" || ![string match spare_${group}_tie* [$source getName]] \
        || [[$source getMaster] getName] ne [dict get $tie_cells $tie]} {
      fault "$pin is on [$net getName], not on a tie $tie of $group"
    }
  }
  if {$kind eq "flop"} {
    if {[[$inst findITerm CLK] getNet] eq "NULL"} {
      fault "$name/CLK is open"
    }
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
      fault "$name/[[$iterm getMTerm] getName] drives [$net getName]"
    }
  }
}
close $list

# SPARES OUTSIDE THE PLAN
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![dict exists $planned [$inst getName]]} {
    fault "[$inst getName] is not planned"
  }
}

set groups [expr {[llength $spare_groups] / 3}]
if {$faults > 0} {
  puts "SPARE CHECK FAIL: $faults faults in [$block getName]"
  exit 1
}
puts "SPARE CHECK PASS: [llength $plan] spares in $groups groups of [$block getName], list in $::env(SPARE_LIST)"
exit 0
