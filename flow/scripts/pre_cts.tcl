# CLOCK GATES
# The RTL's clock gates are RVT x1 cells, and the rest of the tree is LVT. An
# RVT gate slows more than the buffers from the fast corner to the slow one,
# so the gated registers would be late at the slow corner and early at the
# fast one against the free-running ones, the ring port registers among them.
# Each gate drives some 135 registers, and the x4 size takes a stage off its
# branch, which shortens the whole tree by about 10 ps.
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^ICG.*_R$} $master]} {
    replace_cell [$inst getName] [regsub {x[0-9]+_ASAP7_75t_R$} $master x4_ASAP7_75t_L]
    incr swapped
  }
}
puts "Clock gates swapped to LVT: $swapped"
