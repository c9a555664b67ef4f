# PORT REGISTERS IN LVT
# An input port has no hold time outside the tile, so the registers that
# capture one through a buffer or a gate or two need hold buffers at the fast
# corner on a path that has little setup room at the slow one. Their LVT
# twins set up 11 ps sooner.
proc port_registers {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $inst
    } elseif {$depth > 0 && ![string match SDF* $master] && ![string match ICG* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[port_registers [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

set swapped 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach inst [port_registers $net 2] {
    set master [[$inst getMaster] getName]
    if {[regsub {_R$} $master _L lvt]} {
      replace_cell [$inst getName] $lvt
      incr swapped
    }
  }
}
puts "Port registers swapped to LVT: $swapped"

# PORT BUDGETS ON THE TREE
set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SETUP AND HOLD
# The register nearest the mean arrival is chosen again once the repair has
# moved cells, as sign-off will choose it, and the repair runs again on it.
repair_timing_helper
detailed_placement
read_sdc $::env(CLOCK_TREE_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
report_clock_skew
