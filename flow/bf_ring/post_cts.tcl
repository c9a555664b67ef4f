# TREE BALANCE
# The tree builder leaves the top's registers about 24 ps after the tiles' own
# registers, and the clk_reg tree 100 to 160 ps ahead of the ring tree, which
# carries the same phase in shift and capture. Buffers are added where a group
# of sinks is early, ahead of each tile's clock pin and at the root of the
# clk_reg tree, until the group is within half a buffer of the ring clock's
# mean arrival at the slow corner. A tile's registers come the view's clock
# tree delay after its pin. The clk_reg tree stops short of the mean rather
# than pass it, because the fast corner leaves it later still, where the
# register port's inputs hold in shift and capture.
set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc view_tree_delay {lib} {
  set channel [open $lib]
  set text [read $channel]
  close $channel
  set delays {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind;" $text]
    if {$at < 0 || ![regexp -start $at {values\("([^"]+)"\)} $text -> values]} {
      error "no $kind in $lib"
    }
    lappend delays [lindex [split $values ,] 3]
  }
  expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}
}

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
set target [mean_clock_arrival clk_ring slow]
set tile_delay [view_tree_delay $::env(LEVEL_MACROS)/bf_tile_slow.lib]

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
  puts [format "%s: %d clock buffers, %.1f ps early" [$inst getName] $added $gap]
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
