read_db $::env(CASE_DB)
set block [ord::get_db_block]
set chain $::env(CASE_CHAIN)
set position $::env(CASE_POSITION)

# FLOPS AROUND THE CUT
set names {}
set file [open $::env(CASE_DESCRIPTION)]
foreach line [split [read $file] \n] {
  if {[regexp {^flop (\S+) (\d+) (\S+)$} $line -> index place name] && $index eq $chain} {
    dict set names $place $name
  }
}
close $file
foreach place [list [expr {$position - 1}] $position] {
  if {![dict exists $names $place]} {
    error "chain $chain has no flop at $place"
  }
}

proc find_flop {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq $name} {
      return $inst
    }
  }
  error "no instance $name"
}

# The flop at the position takes its SI from the net that feeds the flop
# before it, so the chain skips that flop.
set skipped [find_flop [dict get $names [expr {$position - 1}]]]
set kept [find_flop [dict get $names $position]]
set net [[$skipped findITerm SI] getNet]
[$kept findITerm SI] disconnect
[$kept findITerm SI] connect $net
puts "chain $chain now skips [$skipped getName]"

write_verilog $::env(CASE_NETLIST)
