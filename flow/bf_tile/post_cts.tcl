# CLOCK BUFFERS ON THE GRID'S ENDS
# The first VDD strap on M5 stands 4 um inside the core's west edge and the
# last 1.8 um inside its east edge, so the rails beyond them are fed from
# one side only. A leaf buffer of the tree placed there dropped VDD by
# 0.64% against the tile's 0.6%. Every buffer of the tree moves inside the
# outermost VDD straps, and the repair below legalizes it.
set block [ord::get_db_block]
set west ""
set east ""
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
      continue
    }
    if {$west eq "" || [$box xMin] < $west} {
      set west [$box xMin]
    }
    if {$east eq "" || [$box xMax] > $east} {
      set east [$box xMax]
    }
  }
}
if {$west eq ""} {
  error "VDD has no M5 strap"
}

set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  if {$x < $west} {
    $inst setLocation $west $y
    incr moved
  } elseif {$x + $width > $east} {
    $inst setLocation [expr {$east - $width}] $y
    incr moved
  }
}
puts "Clock buffers moved inside the outermost VDD straps: $moved"
detailed_placement

source $::env(FLOW_DIR)/scripts/post_cts.tcl
