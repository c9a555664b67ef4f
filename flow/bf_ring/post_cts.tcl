# TREE BALANCE
# The tree builder leaves the top's registers about 24 ps after the tiles' own
# registers, and the clk_reg tree 100 to 160 ps ahead of the ring tree, which
# carries the same phase in shift and capture. Buffers are added where a group
# of sinks is early, ahead of each tile's clock pin and at the root of the
# clk_reg tree, until the group is within half a buffer of the ring clock's
# mean arrival at the slow corner. A tile's registers come its own mean clock
# arrival after its pin, which the tile's flow writes beside its views. The
# views' clock tree paths give the tree's span, and balancing to their middle
# left the tiles' registers 28 ps ahead of the top's. The clk_reg tree stops
# short of the mean rather than pass it, because the fast corner leaves it
# later still, where the register port's inputs hold in shift and capture.
set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The ring clock's rising arrival at a pin at the slow corner, midway between
# early and late.
proc pin_arrival {name} {
  with_output_to_variable text [list report_arrival -scene slow -digits 6 [get_pins $name]]
  if {![regexp {\(clk_ring \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no arrival of clk_ring at $name"
  }
  expr {($early + $late) / 2.0}
}

set buffer_cell BUFx4_ASAP7_75t_L
set stage 22.0
set fine_cell BUFx2_ASAP7_75t_L
set fine_gap 15.0
set target [mean_clock_arrival clk_ring slow]
set channel [open $::env(LEVEL_MACROS)/bf_tile_slow.latency]
set tile_delay [string trim [read $channel]]
close $channel

foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin "[$inst getName]/clk"
  for {set added 0} {$added < 6} {incr added} {
    set gap [expr {$target - [pin_arrival $pin] - $tile_delay}]
    if {$gap < $stage / 2} {
      break
    }
    insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $pin] \
      -buffer_name [$inst getName]_clock_delay -net_name [$inst getName]_clock_delay
    estimate_parasitics -placement
  }

  # A tile that is still early by more than half a small buffer gets one,
  # which leaves it within 15 ps of the mean either way. A late tile costs
  # hold at its agent inputs, which hold only from the mean arrival.
  for {set fine 0} {$fine < 2 && $gap >= $fine_gap} {incr fine} {
    insert_buffer -buffer_cell $fine_cell -load_pins [get_pins $pin] \
      -buffer_name [$inst getName]_clock_trim -net_name [$inst getName]_clock_trim
    estimate_parasitics -placement
    set gap [expr {$target - [pin_arrival $pin] - $tile_delay}]
  }
  puts [format "%s: %d clock buffers and %d smaller ones, %.1f ps early" [$inst getName] $added $fine $gap]
}

set root [get_nets -of_objects [get_pins u_tcc.u_regport_mux.u_clock_ao/Y]]
for {set added 0} {$added < 16} {incr added} {
  set gap [expr {$target - [mean_clock_arrival clk_reg slow]}]
  if {$gap < $stage} {
    break
  }
  insert_buffer -buffer_cell $buffer_cell -net $root -buffer_name regport_clock_delay -net_name regport_clock_delay
  estimate_parasitics -placement
}
puts [format "clk_reg tree: %d clock buffers, %.1f ps early" $added $gap]
detailed_placement

source $::env(FLOW_DIR)/scripts/post_cts.tcl
