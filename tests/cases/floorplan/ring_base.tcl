foreach lef $::env(CASE_LEFS) {
  read_lef $lef
}
set db [ord::get_db]
set tech [$db getTech]
set tile_master [$db findMaster bf_tile]
if {$tile_master eq "NULL"} {
  error "no bf_tile abstract among the LEFs"
}
set chip [odb::dbChip_create $db]
set block [odb::dbBlock_create $chip bf_ring]
set dbu [$tech getDbUnitsPerMicron]

# OUTLINE
# Channels are the largest multiple of the site under 12 um, and side
# channels also of the M5 pitch, as in the top.
set site_width 54
set row_height 270
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]
set side_step [expr {8 * $site_width}]
set side_channel [expr {(12 * $dbu / $side_step) * $side_step}]
set row_channel [expr {(12 * $dbu / $row_height) * $row_height}]
set die_width [expr {5 * $side_channel + 4 * $tile_width}]
set die_height [expr {2 * $tile_height + $row_channel}]
$block setDieArea [odb::Rect 0 0 $die_width $die_height]
initialize_floorplan -die_area [list 0 0 [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}]] \
  -core_area [list 0 0 [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}]] \
  -site asap7sc7p5t
$block setMinRoutingLayer 2
$block setMaxRoutingLayer 7

# TILES
for {set stop 0} {$stop < 8} {incr stop} {
  set inst [odb::dbInst_create $block $tile_master u_stop$stop]
  if {$stop < 4} {
    set column $stop
    set y [expr {$tile_height + $row_channel}]
    $inst setOrient R0
  } else {
    set column [expr {7 - $stop}]
    set y 0
    $inst setOrient R180
  }
  $inst setLocation [expr {$side_channel + $column * ($tile_width + $side_channel)}] $y
  $inst setPlacementStatus FIRM
}

# TRACKS
# Laid by the top's own tracks script, through the tiles' pins.
set ::env(RING_CHANNEL_WIDTH) [expr {double($side_channel) / $dbu}]
set ::env(RING_CHANNEL_HEIGHT) [expr {double($row_channel) / $dbu}]
set ::env(RING_EDGE_MARGIN) 0
source $::env(FLOW_DIR)/bf_ring/tracks.tcl

# PORTS
proc port {name direction} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType $direction
  $bterm setSigType SIGNAL
  return $net
}

proc pin {name layer edge position} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set bterm [$block findBTerm $name]
  set bpin [odb::dbBPin_create $bterm]
  set half 12
  set depth 84
  switch $edge {
    west  { set box [list 0 [expr {$position - $half}] $depth [expr {$position + $half}]] }
    east  { set box [list [expr {[$die xMax] - $depth}] [expr {$position - $half}] [$die xMax] [expr {$position + $half}]] }
    south { set box [list [expr {$position - $half}] 0 [expr {$position + $half}] $depth] }
    north { set box [list [expr {$position - $half}] [expr {[$die yMax] - $depth}] [expr {$position + $half}] [$die yMax]] }
  }
  odb::dbBox_create $bpin [$::tech findLayer $layer] {*}$box
  $bpin setPlacementStatus PLACED
}

set middle [expr {$tile_height + $row_channel / 2}]
set step 192

# Tile chains enter beside their own tile, the top's chains at the sides.
for {set index 0} {$index < 128} {incr index} {
  set stop [expr {$index / 16}]
  set x [expr {[[[$block findInst u_stop$stop] getBBox] xMin] + 2000 + 400 * ($index % 16)}]
  set edge [expr {$stop < 4 ? "north" : "south"}]
  port "scan_in\[$index\]" INPUT
  port "scan_out\[$index\]" OUTPUT
  pin "scan_in\[$index\]" M7 $edge $x
  pin "scan_out\[$index\]" M7 $edge [expr {$x + 200}]
}
set position [expr {$middle - 51 * $step}]
for {set index 128} {$index < 134} {incr index} {
  port "scan_in\[$index\]" INPUT
  port "scan_out\[$index\]" OUTPUT
  pin "scan_in\[$index\]" M4 west $position
  pin "scan_out\[$index\]" M4 east $position
  incr position $step
}
set position [expr {$middle - 60 * $step}]
foreach name {clk_ring clk_test scan_tcc_en scan_tcc_in {scan_en[0]} {scan_en[1]} {scan_en[2]} {scan_en[3]}} {
  port $name INPUT
  pin $name M6 west $position
  incr position $step
}
port scan_tcc_out OUTPUT
pin scan_tcc_out M6 east [expr {$middle - 60 * $step}]
for {set stop 0} {$stop < 8} {incr stop} {
  port "ag_inj_valid\[$stop\]" INPUT
  set inst [$block findInst u_stop$stop]
  set x [expr {[[$inst getBBox] xMin] + $tile_width / 2}]
  pin "ag_inj_valid\[$stop\]" M5 [expr {$stop < 4 ? "north" : "south"}] $x
}

# TILE CHAINS
for {set stop 0} {$stop < 8} {incr stop} {
  set inst [$block findInst u_stop$stop]
  for {set chain 0} {$chain < 16} {incr chain} {
    set index [expr {16 * $stop + $chain}]
    [$inst findITerm "scan_in\[$chain\]"] connect [$block findNet "scan_in\[$index\]"]
    [$inst findITerm "scan_out\[$chain\]"] connect [$block findNet "scan_out\[$index\]"]
  }
}

# TOP FLOPS
# Cells sit in the channel between the rows, one site row each, clear of
# the halo around the tiles.
set column_x [expr {2 * $side_channel}]
set row_y [expr {$tile_height + 5 * $row_height}]
proc cell {master name} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation $::column_x $::row_y
  $inst setPlacementStatus PLACED
  incr ::column_x [expr {20 * $::site_width}]
  return $inst
}

set clock_buffer [cell BUFx2_ASAP7_75t_L u_clock_buffer]
[$clock_buffer findITerm A] connect [$block findNet clk_ring]
set phase_clock [odb::dbNet_create $block phase0_clock]
[$clock_buffer findITerm Y] connect $phase_clock

proc chain {name length scan_in scan_out clock enable} {
  set net $scan_in
  for {set index 0} {$index < $length} {incr index} {
    set flop [cell SDFHx1_ASAP7_75t_L ${name}_$index]
    [$flop findITerm D] connect $net
    [$flop findITerm SI] connect $net
    [$flop findITerm SE] connect $enable
    [$flop findITerm CLK] connect $clock
    if {$index == $length - 1} {
      set net $scan_out
    } else {
      set net [odb::dbNet_create [ord::get_db_block] ${name}_q$index]
    }
    [$flop findITerm QN] connect $net
  }
}

# Chain 133 holds spare flops.
for {set index 128} {$index < 134} {incr index} {
  set ::column_x [expr {2 * $side_channel}]
  incr ::row_y $row_height
  set name [expr {$index == 133 ? "spare_chain$index" : "top_chain$index"}]
  chain $name 3 [$block findNet "scan_in\[$index\]"] [$block findNet "scan_out\[$index\]"] \
    $phase_clock [$block findNet {scan_en[0]}]
}

# The controller's chain is a plain shift register, as the RTL builds it,
# with four falling-edge flops behind a tap buffer and an inverter first.
set ::column_x [expr {2 * $side_channel}]
incr ::row_y $row_height
set tap [cell BUFx2_ASAP7_75t_L tcc_clock_tap]
[$tap findITerm A] connect [$block findNet clk_test]
[$tap findITerm Y] connect [odb::dbNet_create $block tcc_clock_tap]
set inverter [cell INVx2_ASAP7_75t_L tcc_clock_inverter]
[$inverter findITerm A] connect [$block findNet tcc_clock_tap]
[$inverter findITerm Y] connect [odb::dbNet_create $block tcc_clock_falling]
set net [$block findNet scan_tcc_in]
for {set index 0} {$index < 8} {incr index} {
  set flop [cell DFFHQNx1_ASAP7_75t_L tcc_chain_$index]
  [$flop findITerm D] connect $net
  [$flop findITerm CLK] connect [$block findNet [expr {$index < 4 ? "tcc_clock_falling" : "clk_test"}]]
  if {$index == 7} {
    set net [$block findNet scan_tcc_out]
  } else {
    set net [odb::dbNet_create $block tcc_chain_q$index]
  }
  [$flop findITerm QN] connect $net
}

# SUPPLY
# One rail a supply along the channel between the rows, and one M8 and one
# M9 strap each across the die.
set rail_y [expr {$tile_height + $row_height}]
set strap_x [expr {$side_channel / 2}]
foreach {name type} {VDD POWER VSS GROUND} {
  set net [odb::dbNet_create $block $name]
  $net setSpecial
  $net setSigType $type
  set swire [odb::dbSWire_create $net ROUTED]
  foreach layer {M1 M2} {
    odb::dbSBox_create $swire [$tech findLayer $layer] 0 [expr {$rail_y - 9}] $die_width [expr {$rail_y + 9}] FOLLOWPIN
  }
  odb::dbSBox_create $swire [$tech findLayer M8] 0 [expr {$rail_y - 500}] $die_width [expr {$rail_y + 500}] STRIPE
  odb::dbSBox_create $swire [$tech findLayer M9] [expr {$strap_x - 500}] 0 [expr {$strap_x + 500}] $die_height STRIPE
  incr rail_y $row_height
  incr strap_x 2000
}

write_db $::env(CASE_DB)
