# SPARE UNIT
# Two units cover the test clock controller's fix of release 1.2 done in
# metal alone: four flops, five NOR2 and five inverters for its OR2, four
# AOI21 and four more inverters. Each entry gives the kind, the cell, the
# count and the tie. NAND2 and OAI21 inputs go high and all others low, so
# that every spare output rests.
set ::spare_unit {
  flop  SDFHx1_ASAP7_75t_R  3 low
  nand2 NAND2x1_ASAP7_75t_L 3 high
  nor2  NOR2x1_ASAP7_75t_L  3 low
  aoi21 AOI21x1_ASAP7_75t_L 2 low
  oai21 OAI21x1_ASAP7_75t_L 2 high
  inv   INVx2_ASAP7_75t_L   5 low
  buf   BUFx2_ASAP7_75t_L   1 low
}
set ::spare_ties {
  low  tielo TIELOx1_ASAP7_75t_R
  high tiehi TIEHIx1_ASAP7_75t_R
}
set ::spare_tie_fanout 8

# A flop ties only D. Every input of a gate is tied.
proc spare_tied_inputs {master} {
  if {[string match SDFH* [$master getName]]} {
    return [list [$master findMTerm D]]
  }
  set inputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
      lappend inputs $mterm
    }
  }
  return $inputs
}

# PLAN
# Every planned spare of a level as {name group kind cell tie}, ties last in
# each group. A tie cell has its value as its tie. A group whose units are
# given as {N gates} holds no flops.
proc spare_plan {groups} {
  set db [ord::get_db]
  set plan {}
  foreach {group units unit} $groups {
    lassign $units units only
    set loads {low 0 high 0}
    foreach {kind cell count tie} $::spare_unit {
      if {$only eq "gates" && $kind eq "flop"} {
        continue
      }
      set master [$db findMaster $cell]
      if {$master eq "NULL"} {
        error "no cell $cell"
      }
      for {set index 0} {$index < $count * $units} {incr index} {
        lappend plan [list spare_${group}_${kind}_$index $group $kind $cell $tie]
        dict incr loads $tie [llength [spare_tied_inputs $master]]
      }
    }
    foreach {tie kind cell} $::spare_ties {
      set cells [expr {([dict get $loads $tie] + $::spare_tie_fanout - 1) / $::spare_tie_fanout}]
      for {set index 0} {$index < $cells} {incr index} {
        lappend plan [list spare_${group}_${kind}_$index $group $kind $cell $tie]
      }
    }
  }
  return $plan
}
