# TILE SITES
# Row 0 holds stops 0 to 3 upright from west to east, row 1 holds stops 4 to
# 7 turned by 180 degrees from east to west, so the ring runs round the block
# and both U-turns are planar. Channels separate the tiles and the rows, and
# a strip of rows along the north and south edges holds the buffers of the
# ports over the tiles. Each site is {instance x y orientation} in um.
proc tile_sites {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_width [expr {double([$die dx]) / $dbu}]
  set die_height [expr {double([$die dy]) / $dbu}]
  set tile [[$block findInst u_stop0] getMaster]
  set tile_width [expr {double([$tile getWidth]) / $dbu}]
  set tile_height [expr {double([$tile getHeight]) / $dbu}]
  set channel_width $::env(RING_CHANNEL_WIDTH)
  set channel_height $::env(RING_CHANNEL_HEIGHT)
  set margin $::env(RING_EDGE_MARGIN)

  set width_needed [expr {4 * $tile_width + 5 * $channel_width}]
  set height_needed [expr {2 * ($tile_height + $margin) + $channel_height}]
  if {abs($width_needed - $die_width) > 0.001 || abs($height_needed - $die_height) > 0.001} {
    error "die $die_width x $die_height does not match tiles and channels ($width_needed x $height_needed)"
  }

  set row0_y [expr {$margin + $tile_height + $channel_height}]
  set sites {}
  for {set column 0} {$column < 4} {incr column} {
    set x [expr {$channel_width + $column * ($tile_width + $channel_width)}]
    lappend sites [list u_stop$column $x $row0_y R0]
    lappend sites [list u_stop[expr {7 - $column}] $x $margin R180]
  }
  return $sites
}
