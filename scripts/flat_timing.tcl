set root [file dirname [file dirname [file normalize [info script]]]]
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
set parasitics $::env(FLAT_PARASITICS)
file mkdir $out

proc fail {where message} {
  puts "FLAT TIMING FAIL $where: $message"
  exit 1
}

proc ns {value} {
  expr {$value * [sta::unit_scale time] * 1e9}
}

if {$parasitics ni {extracted estimated}} {
  fail $mode "FLAT_PARASITICS is $parasitics, not extracted or estimated"
}

# COMPARISON WITH THE LEVELS
# Runs once all sessions have ended, and judges their results together.
if {$mode eq "compare"} {
  set problems {}

  # Figures of a sign-off report, which holds them as one flat JSON object.
  proc figures {path} {
    set stream [open $path]
    set text [read $stream]
    close $stream
    if {![regexp {"figures": \{([^\{\}]*)\}} $text -> body]} {
      return -code error "$path has no figures"
    }
    set found {}
    foreach {-> name value} [regexp -all -inline {"([^"]+)": ([-+0-9.eE]+)} $body] {
      dict set found $name $value
    }
    return $found
  }

  set levels {}
  if {$parasitics eq "extracted"} {
    foreach {level path} [list tile $::env(FLAT_TILE_REPORT) top $::env(FLAT_TOP_REPORT)] {
      if {![file readable $path]} {
        lappend problems "no sign-off report $path"
        dict set levels $level {}
      } elseif {[catch {figures $path} found]} {
        lappend problems $found
        dict set levels $level {}
      } else {
        dict set levels $level $found
      }
    }
  }

  set rows {}
  set phases {}
  set extras {}
  foreach session_mode $::env(FLAT_MODES) {
    foreach corner $::env(FLAT_CORNERS) {
      set path $out/$session_mode-$corner.tsv
      if {![file readable $path]} {
        lappend problems "the $session_mode session at $corner gave no results (see $out/$session_mode-$corner.log)"
        continue
      }
      set stream [open $path]
      foreach line [split [string trim [read $stream]] \n] {
        set fields [split $line \t]
        if {[lindex $fields 0] eq "phase"} {
          lappend phases [lrange $fields 1 end]
        } elseif {[lindex $fields 0] in {top outside}} {
          lappend extras $fields
        } else {
          lappend rows $fields
        }
      }
      close $stream
    }
  }

  # SLACK TABLE
  puts [format "%-10s %-3s %-6s %9s %10s %9s %9s %9s" mode corner check "flat WNS" "flat TNS" tile top "flat-hier"]
  foreach row $rows {
    lassign $row row_mode corner check wns tns start end
    set figure ${check}_slack_${row_mode}_${corner}_ns
    set hierarchical {}
    foreach level {tile top} {
      if {[dict exists $levels $level $figure]} {
        set value [dict get $levels $level $figure]
        lappend hierarchical $value
        set shown($level) [format %9.3f $value]
      } else {
        set shown($level) [format %9s -]
      }
    }
    if {$parasitics eq "extracted" && [dict size [dict get $levels top]] && ![dict exists $levels top $figure]} {
      lappend problems "the top's report has no $figure"
    }
    set difference [format %9s -]
    if {[llength $hierarchical]} {
      set difference [format %9.3f [expr {$wns - [tcl::mathfunc::min {*}$hierarchical]}]]
    }
    puts [format "%-10s %-6s %-6s %9.3f %10.3f %s %s %s" $row_mode $corner $check $wns $tns $shown(tile) $shown(top) $difference]
    if {$wns < 0} {
      lappend problems "$check slack in $row_mode at $corner is $wns ns, from $start to $end"
    }
  }

  # HOLD BETWEEN PHASES
  if {[llength $phases]} {
    puts "\nShift hold at FF by launching and capturing phase, in ns (all paths / between registers across a tile's edge):"
    puts [format "%-8s %19s %19s %19s %19s" from "to 0" "to 1" "to 2" "to 3"]
    foreach launch {0 1 2 3} {
      set line [format %-8s "phase $launch"]
      foreach capture {0 1 2 3} {
        set cell [format %19s -]
        foreach entry $phases {
          lassign $entry from to all edge
          if {$from == $launch && $to == $capture} {
            set cell [format %19s "$all / $edge"]
          }
        }
        append line " " $cell
      }
      puts $line
    }
  }

  if {[llength $extras]} {
    puts ""
    foreach entry $extras {
      lassign $entry kind what slack
      if {$kind eq "top"} {
        puts [format "Shift hold at FF from the top's phase-0 registers to stop %s: %s ns" $what $slack]
      } else {
        puts [format "Hold at FF in %s outside the tool rows' ports: %s ns" $what $slack]
      }
    }
  }

  if {$parasitics eq "estimated"} {
    puts "\nParasitics are the placer's estimates and clocks are ideal, so the levels' sign-off results are not compared."
  }
  if {[llength $problems]} {
    foreach problem $problems {
      puts "  $problem"
    }
    fail compare "see the lines above"
  }
  puts "FLAT TIMING PASS"
  exit 0
}

# INPUTS
set corner $::env(FLAT_CORNER)
set where "$mode at $corner"
set libs $::env(FLAT_LIBS)
set sdc_files $::env(FLAT_SDC)
set top_netlist $::env(FLAT_TOP_NETLIST)
set tile_netlist $::env(FLAT_TILE_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set tile_spef $::env(FLAT_TILE_SPEF)
cd $root
foreach file [concat $libs $sdc_files [list $top_netlist $tile_netlist $top_spef $tile_spef]] {
  if {![file readable $file]} {
    fail $where "missing input $file"
  }
}
if {![llength $sdc_files]} {
  fail $where "no SDC for mode $mode"
}

# DESIGN
foreach lib $libs {
  read_liberty $lib
}
read_verilog $top_netlist
read_verilog $tile_netlist
link_design -hier bf_ring
set tiles [get_cells -filter "ref_name == bf_tile" *]
if {![llength $tiles]} {
  fail $where "the top holds no bf_tile"
}

# PARASITICS
# Each copy of the tile reads the same file under its own instance.
read_spef $top_spef
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $tile_spef
}
# Estimates leave out nets that have no length, so only extracted files
# must cover every driver. An output that drives nothing, such as a full
# adder's unused carry, has no net to annotate and is left out.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set annotation [split [string trim $annotation] \n]
puts [join [lsearch -all -inline $annotation Found*] \n]
set missing {}
foreach line $annotation {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    lappend missing $name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
      + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
    lappend missing $name
  }
}
puts "Unannotated drivers with loads: [llength $missing]"
if {$parasitics eq "extracted" && [llength $missing] > 0} {
  puts [join [lrange $missing 0 20] \n]
  fail $where "some loaded drivers have no or partial parasitics"
}

# CONSTRAINTS
# With estimated parasitics there is no clock tree yet, so clocks stay ideal
# and port budgets count from the clock's edge.
set ::clock_tree_built [expr {$parasitics eq "extracted"}]
foreach file $sdc_files {
  source $file
}
if {$::clock_tree_built} {
  foreach clock [all_clocks] {
    if {[llength [get_property $clock sources]]} {
      set_propagated_clock $clock
    }
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# SLACK AND WORST PATHS
# The results file gets its name only once the session is complete.
set results [open $out/$mode-$corner.part w]
set negative 0
foreach {side check} {max setup min hold} {
  set wns [ns [worst_slack -$side]]
  set tns [ns [total_negative_slack -$side]]
  set worst [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$worst eq ""} {
    fail $where "no $check path is timed"
  }
  set start [get_full_name [get_property $worst startpoint]]
  set end [get_full_name [get_property $worst endpoint]]
  puts [format "%s %s: WNS %.3f ns, TNS %.3f ns, worst from %s to %s" $where $check $wns $tns $start $end]
  puts $results [join [list $mode $corner $check [format %.4f $wns] [format %.4f $tns] $start $end] \t]
  report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap input_pins} -digits 3 > $out/$mode-$corner-$check.rpt
  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format end
  if {$wns < 0} {
    incr negative
  }
}

# HOLD BETWEEN SHIFT PHASES
# Each pair of phases is judged on all its paths, tester ports included, and
# on the paths from a register through any pin of a tile instance, which are
# those from the top to a tile, from a tile to the top and between tiles.
if {$mode eq "shift" && $corner eq "FF"} {
  set edge_pins [get_pins -of_objects $tiles]
  foreach launch {0 1 2 3} {
    set launching [all_registers -clock clk_sh$launch -clock_pins]
    foreach capture {0 1 2 3} {
      set capturing [all_registers -clock clk_sh$capture -data_pins]
      set found {}
      foreach {kind options} [list "" [list -from [get_clocks clk_sh$launch] -to [get_clocks clk_sh$capture]] \
                                  " between registers across a tile edge" [list -from $launching -through $edge_pins -to $capturing]] {
        set path [lindex [find_timing_paths -path_delay min {*}$options -group_path_count 1] 0]
        if {$path eq ""} {
          lappend found -
          continue
        }
        set slack [ns [get_property $path slack]]
        lappend found [format %.3f $slack]
        puts [format "shift hold phase %d to %d%s: %.3f ns from %s to %s" $launch $capture $kind $slack \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        if {$slack < 0} {
          incr negative
        }
      }
      puts $results [join [list phase $launch $capture {*}$found] \t]
    }
  }
}
# TOP TO THE PHASE-0 STOPS
# The top's own registers run on phase 0 with stops 0 and 4, and reach them
# through the wrap-around links and the port buffers.
if {$mode eq "shift" && $corner eq "FF"} {
  set top_launch {}
  foreach pin [all_registers -clock clk_sh0 -clock_pins] {
    if {![string match u_stop* [get_full_name $pin]]} {
      lappend top_launch $pin
    }
  }
  set phase_data [all_registers -clock clk_sh0 -data_pins]
  foreach stop {0 4} {
    set capturing {}
    foreach pin $phase_data {
      if {[string match u_stop$stop/* [get_full_name $pin]]} {
        lappend capturing $pin
      }
    }
    set path [lindex [find_timing_paths -path_delay min -from $top_launch -to $capturing -group_path_count 1] 0]
    if {$path eq ""} {
      fail $where "no hold path from the top's phase-0 registers to stop $stop"
    }
    set slack [ns [get_property $path slack]]
    puts [format "shift hold top phase 0 to stop %d: %.3f ns from %s to %s" $stop $slack \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    puts $results [join [list top $stop [format %.3f $slack]] \t]
    if {$slack < 0} {
      incr negative
    }
  }
}

# OUTSIDE THE TOOL ROWS
# The sign-off command counts the agent inputs of the stops on phases 1 to 3
# from their tile's clock pin. The worst hold at FF in the test modes over
# every other startpoint shows that the rows hide nothing else.
if {$mode in {shift capture} && $corner eq "FF"} {
  set row_ports {}
  foreach stop {1 2 3 5 6 7} {
    foreach {name width} {ag_inj_valid 1 ag_inj_dest 3 ag_inj_type 2 ag_inj_payload 128 ag_ej_ready 1} {
      for {set bit [expr {$stop * $width}]} {$bit < ($stop + 1) * $width} {incr bit} {
        lappend row_ports "$name\[$bit\]"
      }
    }
  }
  set others {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni $row_ports} {
      lappend others $port
    }
  }
  set starts [concat [all_registers -clock_pins] $others]
  set path [lindex [find_timing_paths -path_delay min -from $starts -group_path_count 1] 0]
  if {$path eq ""} {
    fail $where "no hold path outside the tool rows"
  }
  set slack [ns [get_property $path slack]]
  puts [format "%s hold outside the tool rows: %.3f ns from %s to %s" $mode $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  puts $results [join [list outside $mode [format %.3f $slack]] \t]
}

close $results
file rename -force $out/$mode-$corner.part $out/$mode-$corner.tsv

if {$negative} {
  fail $where "$negative of the slacks above are negative"
}
puts "FLAT TIMING PASS $where"
