# ROUTING TRACKS
# The kit's tracks, each layer at the kit's pitch. An entry of the offsets
# (layer, axis, offset in um) moves that layer's tracks on one axis.
proc kit_tracks {} {
  set channel [open $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl]
  set tracks {}
  foreach line [split [read $channel] \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^\s*make_tracks\s+(\S+)\s+(.*\S)\s*$} $line -> layer options] || [llength $options] % 2 != 0} {
      close $channel
      error "unexpected line in the kit's tracks: $line"
    }
    lappend tracks [list $layer $options]
  }
  close $channel
  return $tracks
}

proc make_moved_tracks {offsets} {
  foreach track [kit_tracks] {
    lassign $track layer options
    foreach {moved axis offset} $offsets {
      if {$moved eq $layer} {
        dict set options -${axis}_offset $offset
      }
    }
    make_tracks $layer {*}$options
  }
}
