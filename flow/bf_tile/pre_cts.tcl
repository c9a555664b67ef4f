source $::env(FLOW_DIR)/scripts/pre_cts.tcl

# AGENT INPUT FANOUT
# Each agent input drives the queue entries' registers and the injection
# logic from its port buffer. The input holds from the tile's clock pin, so
# the registers need hold delay that the logic, with little setup room, cannot
# take. The registers get a buffer of their own, where the repair can put it.
set block [ord::get_db_block]
set split 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || ![string match ag_* $name]} {
    continue
  }
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1} {
    continue
  }
  set port_buffer [[lindex $loads 0] getInst]
  set driven NULL
  foreach iterm [$port_buffer getITerms] {
    if {[$iterm isOutputSignal]} {
      set driven [$iterm getNet]
    }
  }
  if {$driven eq "NULL"} {
    continue
  }
  set registers {}
  set others 0
  foreach iterm [$driven getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
      lappend registers [get_pins [$iterm getName]]
    } else {
      incr others
    }
  }
  if {[llength $registers] > 0 && $others > 0} {
    set label [regsub -all {[^A-Za-z0-9_]} $name _]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $registers \
      -buffer_name ${label}_registers -net_name ${label}_registers
    incr split
  }
}
puts "Agent inputs split between registers and logic: $split"
