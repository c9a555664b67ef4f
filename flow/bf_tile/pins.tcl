set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

proc port_bits {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}

proc slot_bits {direction side} {
  set names {}
  foreach field {valid flit msg rsv mrsv} {
    set bits [port_bits "${direction}_${side}_${field}*"]
    if {[llength $bits] == 0} {
      error "no ports ${direction}_${side}_${field}"
    }
    lappend names {*}$bits
  }
  return $names
}

# Pins have their layer's least width, since M4 to M6 allow only the widths of
# their width tables and rectangles, and a wider pin joined by a wire breaks
# both. place_pin puts each on a track of the tile. Rows turned by 180 degrees
# cannot put M4 and M6 pins on the top's tracks at once, so the top reaches
# some of them from the layer above or below.
set ::pin_span {M4 0.024 M5 0.024 M6 0.032}

proc place_row {names layer edge start step} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set span [dict get $::pin_span $layer]
  set position $start
  foreach name $names {
    switch $edge {
      west  { set location [list 0.0 $position] }
      east  { set location [list [expr {double([$die dx]) / $dbu}] $position] }
      south { set location [list $position 0.0] }
      north { set location [list $position [expr {double([$die dy]) / $dbu}]] }
    }
    if {$edge in {west east}} {
      set size [list 0.2 $span]
    } else {
      set size [list $span 0.2]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# RING BAND
# Clockwise slots run on M4 and counterclockwise ones on M6. Every east pin
# takes the height of its west partner, so links cross the channel straight.
set ring_step 0.192
set ring_bits [llength [slot_bits cw in]]
set ring_bottom [expr {0.56 * $die_height - 0.5 * $ring_bits * $ring_step}]
place_row [slot_bits cw in] M4 west $ring_bottom $ring_step
place_row [slot_bits cw out] M4 east $ring_bottom $ring_step
place_row [slot_bits ccw out] M6 west $ring_bottom $ring_step
place_row [slot_bits ccw in] M6 east $ring_bottom $ring_step

# PASS-THROUGH BAND
set pass_step 0.192
set pass_even {}
set pass_odd {}
foreach name [port_bits "pt_in*"] {
  regexp {\[(\d+)\]} $name -> bit
  if {$bit % 2 == 0} {
    lappend pass_even $bit
  } else {
    lappend pass_odd $bit
  }
}
set pass_top [expr {$ring_bottom - 2.0}]
set pass_bottom [expr {$pass_top - [llength $pass_even] * $pass_step}]
if {$pass_bottom < 2.0} {
  error "pass-through pins do not fit below the ring band"
}
foreach {bits layer} [list $pass_even M4 $pass_odd M6] {
  set west {}
  set east {}
  foreach bit [lsort -integer $bits] {
    lappend west "pt_in\[$bit\]"
    lappend east "pt_out\[$bit\]"
  }
  place_row $west $layer west $pass_bottom $pass_step
  place_row $east $layer east $pass_bottom $pass_step
}

# AGENT PORT ON THE OUTER EDGE
set agent_pins [concat \
  [port_bits ag_inj_valid] [port_bits ag_inj_ready] [port_bits ag_inj_dest*] \
  [port_bits ag_inj_type*] [port_bits ag_inj_payload*] \
  [port_bits ag_ej_valid] [port_bits ag_ej_ready] [port_bits ag_ej_src*] \
  [port_bits ag_ej_class] [port_bits ag_ej_payload*]]
set agent_step [expr {($die_width - 4.0) / [llength $agent_pins]}]
place_row $agent_pins M5 north [expr {2.0 + 0.5 * $agent_step}] $agent_step

# CLOCK, CONFIGURATION AND SCAN ON THE INNER EDGE
# Chain c runs up the west half of column c and down its east half, so its
# input and output pins sit under those halves.
set chains [llength [port_bits scan_in*]]
set column_width [expr {($die_width - 2.0) / $chains}]
set taken {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set x_in [expr {1.0 + ($chain + 0.25) * $column_width}]
  set x_out [expr {1.0 + ($chain + 0.75) * $column_width}]
  place_row [list "scan_in\[$chain\]"] M5 south $x_in 0
  place_row [list "scan_out\[$chain\]"] M5 south $x_out 0
  lappend taken $x_in $x_out
}

place_row clk M5 south [expr {0.5 * $die_width}] 0
lappend taken [expr {0.5 * $die_width}]

set inner_pins [concat [port_bits rst_n] [port_bits stop_id*] [port_bits scan_en] \
  [port_bits cfg_valid] [port_bits cfg_we] [port_bits cfg_addr*] \
  [port_bits cfg_wdata*] [port_bits cfg_rdata*] [port_bits ev_*]]

# The other inner pins take the free places of an even row between 2 um
# from each corner, closed up until there are enough of them.
set slots {}
for {set count [llength $inner_pins]} {[llength $slots] < [llength $inner_pins]} {incr count} {
  set step [expr {($die_width - 4.0) / ($count - 1)}]
  set slots {}
  for {set index 0} {$index < $count} {incr index} {
    set x [expr {2.0 + $index * $step}]
    set clear 1
    foreach used $taken {
      if {abs($x - $used) < 0.3} {
        set clear 0
      }
    }
    if {$clear} {
      lappend slots $x
    }
  }
}
foreach name $inner_pins x [lrange $slots 0 [expr {[llength $inner_pins] - 1}]] {
  place_row [list $name] M5 south $x 0
}

# EVERY PORT PLACED
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no pin"
  }
}

# PIN BAND
source $::env(FLOW_DIR)/scripts/pin_band.tcl
set band $::env(ABSTRACT_PIN_BAND)
set holes [pin_band_holes $::env(PIN_BAND_GAP)]
set blocked 0
set top_level [[[[ord::get_db] getTech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
for {set level 1} {$level <= $top_level} {incr level} {
  set layer [[[ord::get_db] getTech] findRoutingLayer $level]
  foreach rect [pin_band_rects $holes [$layer getName] $band] {
    lassign [lmap value $rect { expr {round($value * $dbu)} }] x0 y0 x1 y1
    odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
    incr blocked
  }
}
puts "Pin band: $blocked routing obstructions"
