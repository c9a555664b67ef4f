foreach name {VIEW_KIND VIEW_DB VIEW_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set kind $::env(VIEW_KIND)
set out $::env(VIEW_OUT)
file mkdir $out

# ABSTRACT
# The top as one block: every layer in use closed over the die, the signal
# pins as placed, and the supply pins on the M9 straps that the bumps land on.
# The router gives each supply port only a small pin on M5, which would leave
# the chip no place to connect the grid.
if {$kind eq "abstract"} {
  read_db $::env(VIEW_DB)
  set block [ord::get_db_block]
  set design [$block getName]
  set tile [[ord::get_db] findMaster $::env(VIEW_MACRO)]
  if {$tile eq "NULL"} {
    error "no master $::env(VIEW_MACRO) in $::env(VIEW_DB)"
  }
  set lef $out/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef

  set dbu [$block getDbUnitsPerMicron]
  set layer_name $::env(VIEW_SUPPLY_LAYER)
  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        dict lappend straps [$net getName] [format "        RECT  %.3f %.3f %.3f %.3f ;" \
          [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
  if {[dict size $straps] != 2} {
    error "supply straps on $layer_name found for [dict keys $straps], not one power and one ground net"
  }

  # Each supply pin's ports are replaced by its straps.
  set channel [open $lef]
  set lines [split [read $channel] \n]
  close $channel
  set result {}
  set pin ""
  set replaced {}
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
      set pin ""
    }
    if {$pin ne "" && [dict exists $straps $pin]} {
      if {[regexp {^\s*PORT\s*$} $line]} {
        lappend result $line "      LAYER $layer_name ;" {*}[dict get $straps $pin]
        lappend replaced $pin
        continue
      }
      if {[regexp {^\s*(LAYER|RECT|POLYGON)\s} $line]} {
        continue
      }
    }
    lappend result $line
  }
  if {[lsort -unique $replaced] ne [lsort [dict keys $straps]]} {
    error "supply pins [dict keys $straps] not all found in $lef"
  }
  set channel [open $lef w]
  puts -nonewline $channel [join $result \n]
  close $channel
  foreach {net shapes} $straps {
    puts "Abstract: $net on [llength $shapes] $layer_name straps"
  }
  puts "Abstract: $lef"
  exit 0
}

if {$kind ne "timing"} {
  error "unknown VIEW_KIND $kind"
}

# TIMING MODEL
# One corner in each session, so that the model holds that corner's delays
# alone. The block is timed in the functional mode on the sign-off run's
# layout and extracted parasitics, with the tile's view of the same corner.
# The run's layout is read from its DEF, whose net names its SPEF follows.
foreach name {VIEW_CORNER VIEW_LIBS VIEW_LEFS VIEW_SPEF VIEW_SDC VIEW_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set corner $::env(VIEW_CORNER)
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
read_def $::env(VIEW_DB)
set design [[ord::get_db_block] getName]
read_spef $::env(VIEW_SPEF)

# The model is written from the mode's constraints without their driving
# cells, because a driving cell on a clock port would be counted into every
# arc. The constraints are read after the parasitics, so that the port
# budgets count from the mean clock arrival of the built tree.
set work $::env(VIEW_WORK)
file mkdir $work
set constraints [open $work/${design}_$corner.sdc w]
foreach path $::env(VIEW_SDC) {
  set source [open $path]
  foreach line [split [read $source] \n] {
    if {![string match "set_driving_cell*" $line]} {
      puts $constraints $line
    }
  }
  close $source
}
close $constraints
set ::clock_tree_built 1
read_sdc $work/${design}_$corner.sdc
set_propagated_clock [all_clocks]

set view ${design}_$corner
write_timing_model -library_name $view -cell_name $design $out/$view.lib

# MEAN CLOCK ARRIVAL
# The port budgets count from the mean arrival of each clock at its
# registers (ps from the clock pin), written beside the model.
source $::env(VIEW_SDC_HELPERS)
set latency [open $out/$view.latency w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts $latency [format "%s %.2f" $name [mean_clock_arrival $name]]
}
close $latency
puts "Timing model: $out/$view.lib"
