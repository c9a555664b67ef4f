# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CHANNEL RAILS AND STRAPS
# The top's cells sit in the channels. Their rails meet M5 straps, which rise
# to the M8 straps. M7 carries signals only.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.35 -extend_to_boundary

# M8 OVER THE TILES
# M8 straps lie over the tiles' M6 straps of the same net in both rows, so
# their offset is read from the VDD straps of one tile in each row.
set strap_pitch 5.4
proc lowest_vdd_strap {name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst $name]
  set height [[$inst getMaster] getHeight]
  set bottom [[$inst getBBox] yMin]
  set lowest {}
  foreach mpin [[[$inst getMaster] findMTerm VDD] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "M6"} {
        continue
      }
      set center [expr {([$box yMin] + [$box yMax]) / 2.0}]
      if {[$inst getOrient] eq "R180"} {
        set center [expr {$height - $center}]
      }
      set center [expr {($bottom + $center) / $dbu}]
      if {$lowest eq "" || $center < $lowest} {
        set lowest $center
      }
    }
  }
  return $lowest
}
set upright [lowest_vdd_strap u_stop0]
set turned [lowest_vdd_strap u_stop4]
set shift [expr {fmod($upright - $turned, $strap_pitch)}]
if {abs($shift) > 0.001 && abs($shift - $strap_pitch) > 0.001} {
  error "VDD straps of the two rows are $shift um off the $strap_pitch um pattern"
}
set ground_offset [expr {fmod($upright - $strap_pitch / 2 + $strap_pitch, $strap_pitch)}]
set upper_width 1.6
set upper_spacing 1.1
add_pdn_stripe -grid top -layer M8 -width $upper_width -spacing $upper_spacing -pitch $strap_pitch -offset $ground_offset

# M9 UNDER THE BUMPS
# The bump array has a 50 um pitch, its first column at x = 25 um, and its
# bumps alternate between the nets. M9 takes no strap over 2 um wide, so each
# column sits over three VSS and VDD pairs of straps within its 16 um pads,
# and each pad feeds the three straps of its own net. The kit gives M9 the
# sheet resistance of M7 (0.4 ohm a square), so the straps go on at the same
# step between the columns, 18 to a column pitch, and carry the current of
# the edges and corners towards the bumps alongside M8. They all come from
# one command, because pdngen drops a strap that lies this close to one of
# another command.
set bump_pitch 50.0
set bump_column 25.0
set upper_pitch [expr {$upper_width + $upper_spacing}]
set column_straps [expr {int($bump_pitch / $upper_pitch)}]
add_pdn_stripe -grid top -layer M9 -width $upper_width -spacing $upper_spacing -pitch $bump_pitch \
  -offset [expr {$bump_column - ($column_straps / 2 - 0.5) * $upper_pitch}] \
  -nets [lrepeat [expr {$column_straps / 2}] VSS VDD]

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# Stacks from M5 to M8 space their V6 cuts 45 nm apart, as the kit's deck
# wants, and take at most eight rows of cuts, so that their M6 pads stay
# within the 0.64 um that M6 allows across its direction.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# TILES
# pdngen joins layers only where their shapes cross, and M6 and M8 run the
# same way. M7 straps across the tiles place the stacked vias between them,
# and are taken out again once the grid is built (post_pdn.tcl), so that M7
# is left to signals but for the vias' landing pads.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells bf_tile
add_pdn_stripe -grid tiles -layer M7 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 1.35
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tiles -layers {M7 M8}
