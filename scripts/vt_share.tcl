proc fail {message} {
  puts "FAIL slvt_share         $message"
  puts "VT CHECK FAIL"
  exit 1
}

# INPUTS
if {![info exists ::env(VT_DB)] || ![file readable $::env(VT_DB)]} {
  fail "cannot read the database [expr {[info exists ::env(VT_DB)] ? $::env(VT_DB) : {(VT_DB unset)}}]"
}
set database $::env(VT_DB)
if {[string match *.def $database]} {
  if {![info exists ::env(VT_LEFS)] || [llength $::env(VT_LEFS)] == 0} {
    fail "a DEF needs VT_LEFS"
  }
  foreach lef $::env(VT_LEFS) {
    read_lef $lef
  }
  read_def $database
} else {
  read_db $database
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no design in $database"
}

# COUNT BY THRESHOLD
# Taps, fill and decap cells carry no logic and hard blocks are counted at
# their own level, so only the level's own logic cells are counted.
set counts {L 0 R 0 SL 0}
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    fail "no threshold in the cell name $name"
  }
  dict incr counts $vt
  incr total
}
if {$total == 0} {
  fail "no logic cells in [$block getName]"
}

set percent {}
foreach vt {L R SL} {
  dict set percent $vt [expr {100.0 * [dict get $counts $vt] / $total}]
}
puts [format "%s: %d cells, LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" [$block getName] $total \
  [dict get $percent L] [dict get $percent R] [dict get $percent SL]]

set share [dict get $percent SL]
if {$share > 25.0} {
  fail [format "%d of %d cells are SLVT, %.1f%% (25%% at most)" [dict get $counts SL] $total $share]
}
puts [format "PASS slvt_share         %d of %d cells are SLVT, %.1f%% (25%% at most)" [dict get $counts SL] $total $share]
puts "VT CHECK PASS"
exit 0
