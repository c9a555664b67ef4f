source $::env(FLOW_DIR)/scripts/tracks.tcl
source $::env(FLOW_DIR)/bf_ring/tile_sites.tcl

# TRACKS THROUGH THE TILES' PINS
# The top's M4, M5 and M6 tracks take their offset from the tiles' side and
# edge pins, so that the router meets every pin on a track. The tiles' own
# tracks are laid out so that one offset serves both rows. A pin off the
# common tracks stops the floorplan.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile [[$block findInst u_stop0] getMaster]
set tile_width [$tile getWidth]
set tile_height [$tile getHeight]

set offsets {}
foreach track [kit_tracks] {
  lassign $track layer options
  if {$layer ni {M4 M5 M6}} {
    continue
  }
  set axis [expr {$layer eq "M5" ? "x" : "y"}]
  set pitch [expr {round([dict get $options -${axis}_pitch] * $dbu)}]
  set residues {}
  foreach site [tile_sites] {
    lassign $site name x y orientation
    set origin [expr {round(($axis eq "x" ? $x : $y) * $dbu)}]
    set size [expr {$axis eq "x" ? $tile_width : $tile_height}]
    foreach mterm [$tile getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] ne $layer} {
            continue
          }
          set low [expr {$axis eq "x" ? [$box xMin] : [$box yMin]}]
          set high [expr {$axis eq "x" ? [$box xMax] : [$box yMax]}]
          set center [expr {($low + $high) / 2}]
          if {$orientation eq "R180"} {
            set center [expr {$size - $center}]
          }
          dict set residues [expr {($origin + $center) % $pitch}] "$name/[$mterm getName]"
        }
      }
    }
  }
  if {[dict size $residues] != 1} {
    error "$layer pins of the tiles lie on [dict size $residues] different track offsets: $residues"
  }
  set offset [expr {double([lindex [dict keys $residues] 0]) / $dbu}]
  lappend offsets $layer $axis $offset
  puts [format "%s tracks at offset %.3f um, pitch %.3f um, through every tile pin" $layer $offset [expr {double($pitch) / $dbu}]]
}
make_moved_tracks $offsets
