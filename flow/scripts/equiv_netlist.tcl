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

write_verilog $::env(EQUIV_NETLIST)
puts "wrote $::env(EQUIV_NETLIST) without $removed scan outputs"
