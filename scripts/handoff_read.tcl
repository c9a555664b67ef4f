foreach name {READ_LEFS READ_LIBS READ_TOP READ_CORNER READ_WORK READ_CLOCKS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set top $::env(READ_TOP)
set corner $::env(READ_CORNER)
set work $::env(READ_WORK)
file mkdir $work

# VIEWS
# The hand-off abstract and one corner's timing model, read as a chip would
# read them, with nothing of the top's own database.
foreach lef $::env(READ_LEFS) {
  read_lef $lef
}
foreach lib $::env(READ_LIBS) {
  read_liberty $lib
}
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  error "no macro $top in the LEF files"
}

# CHIP NETLIST
# One instance of the top, every signal pin wired to a chip port of the
# same name and width.
set widths {}
set directions {}
set lef_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  lappend lef_pins $name
  set index -1
  if {![regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
    set base $name
  }
  if {![dict exists $widths $base] || $index + 1 > [dict get $widths $base]} {
    dict set widths $base [expr {$index + 1}]
  }
  dict set directions $base [string tolower [$mterm getIoType]]
}
set netlist $work/chip_$corner.v
set channel [open $netlist w]
puts $channel "module chip ([join [dict keys $widths] {, }]);"
dict for {base width} $widths {
  set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
  puts $channel "  [dict get $directions $base] $range$base;"
}
set connections [lmap base [dict keys $widths] {format ".%s(%s)" $base $base}]
puts $channel "  $top u_top ([join $connections {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $netlist
link_design chip

# PINS
# Every signal pin of the abstract has a port in the timing model.
set lib_pins [lmap pin [get_pins u_top/*] {string range [get_full_name $pin] 6 end}]
set missing [lmap pin $lef_pins {expr {$pin in $lib_pins ? [continue] : $pin}}]
if {[llength $missing] > 0} {
  error "[llength $missing] pins of the abstract have no port in the $corner model: [lrange $missing 0 9]"
}

# CLOCK-TO-OUTPUT
# The fastest and slowest output arrival after each clock edge at the
# chip's ports, which the corners must order.
foreach {port period} $::env(READ_CLOCKS) {
  create_clock -name $port -period $period [get_ports $port]
}
set outputs [all_outputs]
foreach {port period} $::env(READ_CLOCKS) {
  set_output_delay 0 -clock $port $outputs -add_delay
}
set early [get_property [lindex [find_timing_paths -path_delay min -to $outputs] 0] arrival]
set late [get_property [lindex [find_timing_paths -path_delay max -to $outputs] 0] arrival]
if {$early eq "" || $late eq ""} {
  error "no clocked output path in the $corner model"
}
puts [format "Read %s: %d pins of the abstract, %d of the model; clock to output %.1f to %.1f ps" \
  $corner [llength $lef_pins] [llength $lib_pins] $early $late]
