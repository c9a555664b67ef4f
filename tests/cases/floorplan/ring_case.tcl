read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc tile {stop} {
  return [[ord::get_db_block] findInst u_stop$stop]
}

# Lower left corner as numbers, since an instance's box follows the instance.
proc corner {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin]]
}

proc move {inst dx dy} {
  lassign [corner $inst] x y
  $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
}

# Fixed tiles cannot move, so they are released for the change.
for {set stop 0} {$stop < 8} {incr stop} {
  [tile $stop] setPlacementStatus PLACED
}

switch $::env(CASE) {
  orientation {
    # u_stop5 unrotated in the same place
    set place [corner [tile 5]]
    [tile 5] setOrient R0
    [tile 5] setLocation {*}$place
  }
  row_order {
    set first [corner [tile 1]]
    set second [corner [tile 2]]
    [tile 1] setLocation {*}$second
    [tile 2] setLocation {*}$first
  }
  off_track {
    # u_stop2 one site east: on the site grid, off the M5 tracks
    move [tile 2] 54 0
  }
  wide_channel {
    # u_stop3 50 sites east leaves 14.4 um to u_stop2
    move [tile 3] 2700 0
  }
  overlap {
    move [tile 1] -15012 0
  }
  crowded_channel {
    # The pass-through bus turned in the west end channel beside the ring
    foreach mterm [[[tile 0] getMaster] getMTerms] {
      set name [$mterm getName]
      if {![regexp {^(cw_in_|ccw_out_|pt_in)(.*)$} $name -> prefix field]} {
        continue
      }
      set partner [dict get {cw_in_ cw_out_ ccw_out_ ccw_in_ pt_in pt_out} $prefix]$field
      set net [odb::dbNet_create $block "case_turn_$name"]
      [[tile 0] findITerm $name] connect $net
      [[tile 7] findITerm $partner] connect $net
    }
  }
  keep_out {
    # One controller flop against the east edge of u_stop0
    set flop [$block findInst tcc_chain_3]
    $flop setLocation [[[tile 0] getBBox] xMax] [expr {[[[tile 0] getBBox] yMin] + 2700}]
  }
  off_grid {
    move [tile 6] 10 0
  }
  missing_tile {
    odb::dbInst_destroy [tile 7]
  }
  pin_layer {
    set bterm [$block findBTerm {scan_in[3]}]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBPin_destroy [lindex [$bterm getBPins] 0]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer M8] {*}$shape
    $bpin setPlacementStatus PLACED
  }
  pin_edge {
    # Stop 5's agent valid bit on the north edge, away from its tile
    set bterm [$block findBTerm {ag_inj_valid[5]}]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set shape [list [$box xMin] [expr {[[$block getDieArea] yMax] - [$box dy]}] [$box xMax] [[$block getDieArea] yMax]]
    set layer [$box getTechLayer]
    odb::dbBPin_destroy [lindex [$bterm getBPins] 0]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer {*}$shape
    $bpin setPlacementStatus PLACED
  }
  plain_flop {
    set flop [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] case_plain_flop]
    [$flop findITerm CLK] connect [$block findNet clk_ring]
    $flop setLocation {*}[corner [$block findInst tcc_chain_0]]
    $flop setPlacementStatus PLACED
  }
  supply_m7 {
    set swire [lindex [[$block findNet VDD] getSWires] 0]
    odb::dbSBox_create $swire [$tech findLayer M7] 20000 0 21000 [[$block getDieArea] yMax] STRIPE
  }
  broken_chain {
    [[$block findInst top_chain130_1] findITerm SI] disconnect
  }
  controller_chain {
    # The controller's second flop taken out of its chain
    [[$block findInst tcc_chain_2] findITerm D] connect [[[$block findInst tcc_chain_0] findITerm QN] getNet]
  }
  controller_edge {
    # A rising-edge flop of the controller's chain moved to the falling edge
    [[$block findInst tcc_chain_5] findITerm CLK] connect [$block findNet tcc_clock_falling]
  }
  spare_flop {
    # A spare scan flop on no chain
    set flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] spare_case_flop]
    [$flop findITerm CLK] connect [[[$block findInst top_chain128_0] findITerm CLK] getNet]
    $flop setLocation {*}[corner [$block findInst top_chain128_0]]
    $flop setPlacementStatus PLACED
  }
  tile_chain {
    set inst [tile 2]
    [$inst findITerm {scan_in[3]}] connect [$block findNet {scan_in[36]}]
    [$inst findITerm {scan_in[4]}] connect [$block findNet {scan_in[35]}]
  }
  scan_clock {
    [[$block findInst top_chain132_2] findITerm CLK] connect [$block findNet clk_test]
  }
  default {
    error "unknown case $::env(CASE)"
  }
}

foreach inst [$block getInsts] {
  if {[string match u_stop* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
write_db $::env(CASE_DB)
