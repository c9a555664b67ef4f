read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]

proc first_flop {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  error "no scan flop"
}

# Next flop of a chain after a net, through buffers.
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
      set found [next_flop [[$inst findITerm Y] getNet]]
      if {$found ne "NULL"} {
        return $found
      }
    }
  }
  return NULL
}

proc chain_flops {index count} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while {[llength $flops] < $count} {
    set flop [next_flop $net]
    if {$flop eq "NULL"} {
      error "chain $index ends after [llength $flops] flops"
    }
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  return $flops
}

# Gives a port one new pin shape on a layer.
proc move_pin {name layer x0 y0 x1 y1} {
  set bterm [[ord::get_db_block] findBTerm $name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$::tech findLayer $layer] $x0 $y0 $x1 $y1
  $bpin setPlacementStatus PLACED
}

proc pin_box {name} {
  set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
  return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

switch $::env(CASE) {
  outline {
    # A square die of the same width
    $block setDieArea [odb::Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + [$die dx]}]]
  }
  utilization {
    set core [$block getCoreArea]
    $block setCoreArea [odb::Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + [$core dy] * 3 / 4}]]
  }
  pin_edge {
    # The agent's valid bit moved to the inner edge
    lassign [pin_box ag_inj_valid] layer x0 y0 x1 y1
    move_pin ag_inj_valid $layer $x0 [$die yMin] $x1 [expr {[$die yMin] + $y1 - $y0}]
  }
  pin_partner {
    lassign [pin_box {cw_out_flit[5]}] layer x0 y0 x1 y1
    move_pin {cw_out_flit[5]} $layer $x0 [expr {$y0 + 384}] $x1 [expr {$y1 + 384}]
  }
  pass_band {
    # One pass-through bit raised into the ring band on both edges
    lassign [pin_box {cw_in_valid}] layer x0 y0 x1 y1
    foreach name {{pt_in[1]} {pt_out[1]}} {
      lassign [pin_box $name] pass_layer px0 py0 px1 py1
      move_pin $name $pass_layer $px0 [expr {$y0 + 192}] $px1 [expr {$y1 + 192}]
    }
  }
  pin_layer {
    lassign [pin_box {ag_ej_payload[3]}] layer x0 y0 x1 y1
    move_pin {ag_ej_payload[3]} M7 $x0 $y0 $x1 $y1
  }
  supply_m4 {
    set swire [lindex [[$block findNet VSS] getSWires] 0]
    odb::dbSBox_create $swire [$tech findLayer M4] [$die xMin] 5000 [$die xMax] 5200 STRIPE
  }
  plain_flop {
    set master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L]
    set flop [odb::dbInst_create $block $master case_plain_flop]
    [$flop findITerm CLK] connect [[[first_flop] findITerm CLK] getNet]
    $flop setLocation [[[first_flop] getBBox] xMin] [[[first_flop] getBBox] yMin]
    $flop setPlacementStatus PLACED
  }
  scan_enable {
    [[first_flop] findITerm SE] disconnect
  }
  spare_flop {
    # A spare scan flop beside the first flop, on no chain
    set master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
    set flop [odb::dbInst_create $block $master spare_case_flop]
    foreach pin {CLK SE} {
      [$flop findITerm $pin] connect [[[first_flop] findITerm $pin] getNet]
    }
    $flop setLocation [[[first_flop] getBBox] xMin] [[[first_flop] getBBox] yMin]
    $flop setPlacementStatus PLACED
  }
  broken_chain {
    set flop [lindex [chain_flops 4 100] 50]
    puts "case: SI of [$flop getName] left open"
    [$flop findITerm SI] disconnect
  }
  unbalanced_chains {
    # Flops 20 to 79 of chain 1 are moved into chain 0 after its flop 10.
    set donor [chain_flops 1 81]
    set taker [chain_flops 0 12]
    set before [lindex $donor 19]
    set first [lindex $donor 20]
    set last [lindex $donor 79]
    set after [lindex $donor 80]
    [$after findITerm SI] connect [[$before findITerm QN] getNet]
    [$first findITerm SI] connect [[[lindex $taker 10] findITerm QN] getNet]
    [[lindex $taker 11] findITerm SI] connect [[$last findITerm QN] getNet]
  }
  scan_clock {
    set flop [first_flop]
    puts "case: [$flop getName] clocked from stop_id\[0\]"
    [$flop findITerm CLK] connect [[$block findBTerm {stop_id[0]}] getNet]
  }
  slvt {
    # Every third logic cell swapped for its SLVT twin. The spare gates are
    # dont_touch, so they keep their cells.
    read_lef $::env(CASE_SLVT_LEF)
    set count 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] ne "CORE" || [$inst isDoNotTouch] || [incr count] % 3 != 0} {
        continue
      }
      regsub {_(L|R)$} [$master getName] _SL twin
      $inst swapMaster [[ord::get_db] findMaster $twin]
    }
  }
  default {
    error "unknown case $::env(CASE)"
  }
}

write_db $::env(CASE_DB)
