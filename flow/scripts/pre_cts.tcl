# CLOCK GATES IN LVT
# The RTL's clock gates are RVT, and the rest of the tree is LVT. An RVT gate
# slows more than the buffers from the fast corner to the slow one, so the
# gated registers would be late at the slow corner and early at the fast one
# against the free-running ones, the registers at the ring ports among them.
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^ICG.*_R$} $master]} {
    replace_cell [$inst getName] [regsub {_R$} $master _L]
    incr swapped
  }
}
puts "Clock gates swapped to LVT: $swapped"
