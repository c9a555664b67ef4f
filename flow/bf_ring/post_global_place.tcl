source $::env(FLOW_DIR)/scripts/spares.tcl
source $::env(FLOW_DIR)/scripts/scan_stitch.tcl
source $::env(FLOW_DIR)/bf_ring/port_buffers.tcl

# SUPPLY PINS
# The pin placer puts each supply pin anywhere on the die edge. It moves to
# the south end of its net's westmost M5 strap, in the west end channel, so
# that it joins the grid. The bumps feed the grid from M9.
foreach name {VDD VSS} {
  set net [[ord::get_db_block] findNet $name]
  set strap ""
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        if {$strap eq "" || [$box xMin] < [$strap xMin] \
            || ([$box xMin] == [$strap xMin] && [$box yMin] < [$strap yMin])} {
          set strap $box
        }
      }
    }
  }
  if {$strap eq ""} {
    error "$name has no M5 strap"
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$strap getTechLayer] [$strap xMin] [$strap yMin] [$strap xMax] [expr {[$strap yMin] + [$strap getDX]}]
    $bpin setPlacementStatus FIRM
  }
}
