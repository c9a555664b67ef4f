set block [ord::get_db_block]
set die [$block getDieArea]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set strong [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set width [$master getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# PORT BUFFERS
# Sign-off asks for a buffer at every port that switches. The ports on the
# west and east edges get theirs beside their pins in the end channels, the
# buffers of one row side by side, since these pins stand closer than a row.
# The agent and scan ports on the north and south edges get theirs in the
# strip between the die edge and their tile, below their pins, spread over
# three rows because the pins stand closer than a buffer is wide. Outputs
# there and the chain inputs, whose wires cross the tile on M7, get the
# stronger buffer. The tile counts on the 8 ps that a buffer gives at the fast
# corner. The repairs keep every port buffer, and keep off both nets of one
# that meets a tile.
set strip_rows 3
set clock_ports {}
foreach port [all_inputs] {
  if {[lsearch -exact [all_inputs -no_clocks] $port] < 0} {
    lappend clock_ports [get_name $port]
  }
}

proc pin_x {bterm} {
  lassign [$bterm getFirstPinLocation] placed x y
  return $x
}
proc by_x {a b} {
  expr {[pin_x $a] - [pin_x $b]}
}

set side_rows {}
set buffered 0
foreach bterm [lsort -command by_x [$block getBTerms]] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || $name in $clock_ports} {
    continue
  }
  lassign [$bterm getFirstPinLocation] placed x y
  set edges [list [list [expr {$x - [$die xMin]}] west] [list [expr {[$die xMax] - $x}] east] \
    [list [expr {$y - [$die yMin]}] south] [list [expr {[$die yMax] - $y}] north]]
  set edge [lindex [lsort -integer -index 0 $edges] 0 1]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  set label [regsub -all {[^A-Za-z0-9_]} $name _]
  set inside [odb::dbNet_create $block "${label}_port"]
  set cell $master
  if {$edge in {north south} && ([$bterm getIoType] ne "INPUT" || [string match scan_in* $name])} {
    set cell $strong
  }
  set buffer [odb::dbInst_create $block $cell "${label}_port_buffer"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inside
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inside
  } else {
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $inside
  }

  if {$edge in {north south}} {
    set used [expr {[dict exists $side_rows $edge] ? [dict get $side_rows $edge] : 0}]
    dict set side_rows $edge [expr {$used + 1}]
    set row [expr {$used % $strip_rows}]
    if {$edge eq "south"} {
      set bottom [expr {[$die yMin] + $row * $row_height}]
    } else {
      set bottom [expr {[$die yMax] - (1 + $row) * $row_height}]
    }
    set left [expr {$x - [[$buffer getMaster] getWidth] / 2}]
    set left [expr {$left - $left % $site_width}]
  } else {
    set bottom [expr {$y - ($y - [$die yMin]) % $row_height}]
    set used [expr {[dict exists $side_rows $edge,$bottom] ? [dict get $side_rows $edge,$bottom] : 0}]
    dict set side_rows $edge,$bottom [expr {$used + 1}]
    if {$edge eq "west"} {
      set left [expr {[$die xMin] + (1 + $used) * $width}]
    } else {
      set left [expr {[$die xMax] - (2 + $used) * $width}]
    }
  }
  $buffer setLocation $left $bottom
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  if {$kept} {
    $net setDoNotTouch 1
    $inside setDoNotTouch 1
  }
  incr buffered
}
puts "Port buffers: $buffered"
