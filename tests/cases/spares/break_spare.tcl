read_db $::env(CASE_DB)
set block [ord::get_db_block]

# The spares are dont_touch, which the database enforces, so it is lifted
# for the edit and put back after it.
set untouched {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend untouched [$inst getName]
    $inst setDoNotTouch 0
  }
}
set untouched_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend untouched_nets [$net getName]
    $net setDoNotTouch 0
  }
}

proc spare {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

switch $::env(CASE) {
  missing {
    odb::dbInst_destroy [spare spare_eject_nand2_0]
  }
  resized {
    [spare spare_route_inv_1] swapMaster [[ord::get_db] findMaster INVx3_ASAP7_75t_L]
  }
  open_input {
    [[spare spare_inject_aoi21_0] findITerm A1] disconnect
  }
  wrong_tie {
    set inst [spare spare_ring_cw_nand2_0]
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect [$block findNet spare_ring_cw_low_0]
  }
  used_output {
    set gate [spare spare_config_nor2_2]
    set load [spare spare_config_inv_0]
    [$load findITerm A] disconnect
    set net [odb::dbNet_create $block case_used]
    [$gate findITerm Y] connect $net
    [$load findITerm A] connect $net
  }
  touchable {
    set untouched [lsearch -all -inline -not -exact $untouched spare_eject_oai21_1]
  }
  unplanned {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_L] spare_eject_inv_99]
    $inst setLocation 10000 10000
    $inst setPlacementStatus PLACED
  }
  overloaded {
    set full [$block findNet spare_eject_low_0]
    foreach iterm [[$block findNet spare_eject_low_1] getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $full
      }
    }
  }
  functional_load {
    set net [$block findNet spare_inject_high_0]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "INVx1_ASAP7_75t_R" && ![$inst isDoNotTouch]} {
        break
      }
    }
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect $net
  }
  default {
    error "unknown case $::env(CASE)"
  }
}
foreach name $untouched {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 1
  }
}
foreach name $untouched_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}
write_db $::env(CASE_OUT_DB)
