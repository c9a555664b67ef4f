# NETLIST FOR THE EQUIVALENCE CHECK
# The chains drive scan_out, which the RTL ties low, so those ports are taken
# off a copy of the placed netlist; the check holds scan_en at 0.
read_db $::env(EQUIV_DB)
set block [ord::get_db_block]

set removed 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
if {$removed == 0} {
  error "no scan_out ports in $::env(EQUIV_DB)"
}

# SPARES
# The spares have no partner in the RTL, and the spare flops, which load a
# constant, keep the check from pairing the two designs' registers. They
# come out of the copy, each spare flop bridged on its chain. Their outputs
# may reach only scan inputs, which scan_en at 0 masks, or a buffer to a
# scan output.
proc open_buffer {iterm} {
  set inst [$iterm getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return 0
  }
  set net [[$inst findITerm Y] getNet]
  expr {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)}
}

set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend spares $inst
    $inst setDoNotTouch 0
  }
}
foreach inst $spares {
  foreach output [$inst getITerms] {
    set net [$output getNet]
    if {![$output isOutputSignal] || $net eq "NULL"} {
      continue
    }
    $net setDoNotTouch 0
    foreach load [$net getITerms] {
      if {$load eq $output || [string match spare_* [[$load getInst] getName]]} {
        continue
      }
      if {[[$load getMTerm] getName] ne "SI" && ![open_buffer $load]} {
        error "spare [$inst getName] drives [[$load getInst] getName]"
      }
    }
  }
}
foreach inst $spares {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set input [[$inst findITerm SI] getNet]
  set output [[$inst findITerm QN] getNet]
  if {$input eq "NULL" || $output eq "NULL"} {
    error "spare flop [$inst getName] is off the chains"
  }
  foreach load [$output getITerms] {
    if {[$load getInst] ne $inst} {
      $load disconnect
      $load connect $input
    }
  }
}
foreach inst $spares {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    $iterm disconnect
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      $net setDoNotTouch 0
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
}

write_verilog $::env(EQUIV_NETLIST)
puts "wrote $::env(EQUIV_NETLIST) without $removed scan outputs and [llength $spares] spares"
