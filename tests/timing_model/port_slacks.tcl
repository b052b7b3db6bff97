# Worst slack at every port of the routed block or of its Liberty model, at one corner
source [file join [file dirname [info script]] .. .. flow lib.tcl]

set corner $::env(CHECK_CORNER)
set side $::env(CHECK_SIDE)
set views $build_dir
set_thread_count $::env(LAYOUT_THREADS)

# Block side: the routed database with its own SPEF, read before the constraints as sign-off
# reads them, because the constraints pick their reference register from the clock arrivals
if {$side eq "block"} {
  read_corner_libraries [list $corner]
  read_db $views/$design.odb
  read_spef -corner $corner $views/${design}_$corner.spef
}

# Model side: a wrapper of one instance of the block, from its abstract and Liberty view
if {$side eq "model"} {
  set liberty $views/${design}_$corner.lib
  if {[info exists ::env(CHECK_LIBERTY)]} {
    set liberty $::env(CHECK_LIBERTY)
  }
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $views/$design.lef
  read_liberty $platform/lib/$corner_libs($corner).lib
  read_liberty $liberty

  set widths {}
  foreach mterm [[[ord::get_db] findMaster $design] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set direction [string tolower [$mterm getIoType]]
    if {[regexp {^(.+)\[(\d+)\]$} [$mterm getName] -> name bit]} {
      set msb [expr {[dict exists $widths $name] ? max($bit, [lindex [dict get $widths $name] 1]) : $bit}]
      dict set widths $name [list $direction $msb]
    } else {
      dict set widths [$mterm getName] [list $direction -1]
    }
  }
  set wrapper $::env(CHECK_DIR)/wrapper.v
  set channel [open $wrapper w]
  puts $channel "module ${design}_model_check ([join [dict keys $widths] {, }]);"
  dict for {name width} $widths {
    lassign $width direction msb
    puts $channel [expr {$msb < 0 ? "  $direction $name;" : "  $direction \[$msb:0\] $name;"}]
  }
  puts $channel "  $design block ([join [lmap name [dict keys $widths] { string cat .$name ($name) }] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design ${design}_model_check
}

set ::clock_tree_built 1
read_constraints $sdc_file

# Results
set lines {}
foreach clock [all_clocks] {
  lappend lines [list period [get_name $clock] [get_property $clock period]]
}

# The port budgets count from the register nearest the mean clock arrival. The model hides that
# register, so the block side records its early and late arrival for the comparison.
if {$side eq "block"} {
  foreach clock [all_clocks] {
    set words [at_mean_arrival [get_name $clock]]
    if {[lsearch -exact $words -reference_pin] < 0} {
      error "constraints give [get_name $clock] no reference register"
    }
    lappend lines [list reference [get_name $clock] {*}[clock_arrival [lindex $words end] $corner]]
  }
}

# Worst slack of the paths that start at an input or end at an output, with their clock and the
# clock reconvergence credit in that slack (the timer gives it a sign by check)
proc port_slack {port direction delay} {
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst {}
  foreach end [find_timing_paths $option $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    set clock [get_property $end [expr {$direction eq "input" ? "startpoint_clock" : "endpoint_clock"}]]
    set clock [expr {$clock eq "" || $clock eq "NULL" ? "-" : [get_name $clock]}]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack $clock [format %.4f [expr {abs([sta::time_sta_ui [$end check_crpr]])}]]]
    }
  }
  return [expr {[llength $worst] ? $worst : {none - 0.0}}]
}

set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  set direction [get_property $port direction]
  with_output_to_variable value { report_constant $port }
  if {[regexp {case=} $value]} {
    lappend lines [list constant $name]
    continue
  }
  if {$side eq "block" && $direction eq "input"} {
    set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"]
    if {![llength $loads]} {
      lappend lines [list unread $name]
    }
  }
  foreach check {setup hold} delay {max min} {
    lappend lines [list port $name $direction $check {*}[port_slack $port $direction $delay]]
  }
}

set channel [open $::env(CHECK_DIR)/$side.txt w]
puts $channel [join $lines \n]
close $channel
puts "$side at $corner: [llength $lines] lines written to $::env(CHECK_DIR)/$side.txt"
