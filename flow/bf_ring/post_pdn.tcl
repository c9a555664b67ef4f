# M7 STRAPS OUT
# Only the straps go. The vias that they placed stay, stacked from M6 to M8.
set removed 0
foreach name {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
puts "Removed $removed M7 supply shapes"
if {$removed == 0} {
  error "no M7 straps to remove"
}
