# SHIFT PHASE ARRIVAL AT THE TILES
# One timing session at one corner, in shift mode, on both levels' sign-off
# netlists and parasitics read flat: for each stop, the arrival of its shift
# phase at the tile's clock pin and at every register inside the tile,
# midway between early and late, as the rising edge of the phase clock.
# The rows go to PHASE_OUT as tab-separated values in ps:
#   stop clock corner pin_arrival registers register_mean register_min register_max
# scripts/phase_arrival.py compares two layouts' rows.
set corner $::env(PHASE_CORNER)
set out $::env(PHASE_OUT)
set libs $::env(PHASE_LIBS)
set sdc_files $::env(PHASE_SDC)
set top_netlist $::env(PHASE_TOP_NETLIST)
set tile_netlist $::env(PHASE_TILE_NETLIST)
set top_spef $::env(PHASE_TOP_SPEF)
set tile_spef $::env(PHASE_TILE_SPEF)

proc fail {message} {
  puts "PHASE ARRIVAL FAIL $::corner: $message"
  exit 1
}

foreach file [concat $libs $sdc_files [list $top_netlist $tile_netlist $top_spef $tile_spef]] {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}

foreach lib $libs {
  read_liberty $lib
}
read_verilog $top_netlist
read_verilog $tile_netlist
link_design -hier bf_ring
set tiles [get_cells -filter "ref_name == bf_tile" *]
if {[llength $tiles] != 8} {
  fail "the top holds [llength $tiles] tiles, not 8"
}
read_spef $top_spef
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $tile_spef
}

set ::clock_tree_built 1
foreach file $sdc_files {
  source $file
}
foreach clock [all_clocks] {
  if {[llength [get_property $clock sources]]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation

# The rising arrival of the rising edge of CLOCK at PIN, midway between early
# and late, in ps. report_arrival prints one line for each clock edge, as
# "(clk ^) r EARLY:LATE f EARLY:LATE".
proc rise_arrival {pin clock} {
  with_output_to_variable text { report_arrival $pin }
  foreach line [split $text \n] {
    if {[regexp "^\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+) " $line -> early late]} {
      return [expr {($early + $late) / 2.0 * [sta::unit_scale time] * 1e12}]
    }
  }
  fail "no rising arrival of $clock at [get_full_name $pin]:\n$text"
}

set results [open $out.part w]
for {set stop 0} {$stop < 8} {incr stop} {
  set clock clk_sh[expr {$stop % 4}]
  if {[get_clocks -quiet $clock] eq ""} {
    fail "no clock $clock in the shift constraints"
  }
  set pin [get_pins -quiet u_stop$stop/clk]
  if {$pin eq ""} {
    fail "no pin u_stop$stop/clk"
  }
  set pin_arrival [rise_arrival $pin $clock]
  set arrivals {}
  foreach register [all_registers -clock $clock -clock_pins] {
    if {[string match "u_stop$stop/*" [get_full_name $register]]} {
      lappend arrivals [rise_arrival $register $clock]
    }
  }
  if {[llength $arrivals] < 1000} {
    fail "stop $stop has only [llength $arrivals] registers on $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set sorted [lsort -real $arrivals]
  set row [list $stop $clock $corner [format %.2f $pin_arrival] [llength $arrivals] \
             [format %.2f $mean] [format %.2f [lindex $sorted 0]] [format %.2f [lindex $sorted end]]]
  puts [join $row \t]
  puts $results [join $row \t]
}
close $results
file rename -force $out.part $out
puts "PHASE ARRIVAL DONE $corner: $out"
