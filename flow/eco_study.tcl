# Timing study of a routed database at one corner, for the planning of ECO rounds: the worst
# path to every timed end, sorted into path classes, with each class's worst path stage by stage.
# One corner a session, with the functional constraints as sign-off reads them and sign-off's
# parasitics of that corner.
#   STUDY_DB      routed database
#   STUDY_SPEF    parasitics of the corner
#   STUDY_CORNER  slow or fast; setup is studied at slow, hold at fast
#   STUDY_OUT     result folder: ends_CORNER.tsv, classes_CORNER.txt, paths_CORNER.rpt
#   CLK_PERIOD    period of clk
source [file join [file dirname [info script]] lib.tcl]

set corner $::env(STUDY_CORNER)
set out $::env(STUDY_OUT)
set side [dict get {slow max fast min} $corner]
set near_limit 0.1
file mkdir $out

load_stage $::env(STUDY_DB) 1 [list $corner] as_written
read_spef -corner $corner $::env(STUDY_SPEF)

# The unit of a pin: the first level of its instance name, spare pools and top-level cells apart
proc unit_of {name} {
  if {[string match spare_pool* $name]} { return "spare pools" }
  if {[string first . $name] < 0} { return "top level" }
  set unit [lindex [split $name .] 0]
  regsub {\[[0-9]+\]$} $unit {} unit
  return $unit
}

# The class of one path: asynchronous checks, ports, clock domain crossings, SRAM pins, the region
# check (paths that start at a region register), clock gate enables, else register to register
# by the capture unit
proc path_class {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set check [$path check_role]
  if {[regexp {recovery|removal} $check]} {
    return [list $check [unit_of $end_name]]
  }
  if {[$start is_top_level_port]} {
    set kind [expr {[string match m_axi_* $start_name] ? "AXI input" : ([string match scan_* $start_name] ? "scan input" : "core input")}]
    if {[$end is_top_level_port]} { return [list "port to port" $kind] }
    return [list $kind [unit_of $end_name]]
  }
  if {[$end is_top_level_port]} {
    set kind [expr {[string match m_axi_* $end_name] ? "AXI output" : ([string match scan_* $end_name] ? "scan output" : "core output")}]
    return [list $kind [unit_of $start_name]]
  }
  set launch [get_property $path startpoint_clock]
  set capture [get_property $path endpoint_clock]
  if {$launch ne "" && $capture ne "" && [get_full_name $launch] ne [get_full_name $capture]} {
    return [list "crossing" [unit_of $end_name]]
  }
  if {[on_macro $start]} { return [list "SRAM read" [unit_of $end_name]] }
  if {[on_macro $end]} { return [list "SRAM write" [unit_of $end_name]] }
  if {[string match region_unit.* $start_name]} { return [list "region check" [unit_of $end_name]] }
  set master [[sta::sta_to_db_inst [$end instance]] getMaster]
  if {[string match sg13g2_*lgcp* [$master getName]]} { return [list "clock gate enable" [unit_of $end_name]] }
  return [list "register to register" [unit_of $end_name]]
}

set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 10000000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint]
set rows {}
set classes {}
foreach path $paths {
  lassign [path_class $path] class unit
  set slack [get_property $path slack]
  if {$slack eq "INF" || $slack eq "" } continue
  set path_start [get_full_name [get_property $path startpoint]]
  set path_end [get_full_name [get_property $path endpoint]]
  set points [llength [get_property $path points]]
  lappend rows [list $class $unit $slack $path_start $path_end $points]
  set key "$class\t$unit"
  if {![dict exists $classes $key]} {
    dict set classes $key [dict create ends 0 failing 0 near 0 tns 0.0 worst $slack start $path_start end $path_end]
  }
  dict with classes $key {
    incr ends
    if {$slack < 0} { incr failing; set tns [expr {$tns + $slack}] }
    if {$slack < $near_limit} { incr near }
    if {$slack < $worst} { set worst $slack; set start $path_start; set end $path_end }
  }
}

set channel [open $out/ends_$corner.tsv w]
puts $channel "class\tunit\tslack_ns\tstart\tend\tpoints"
foreach row [lsort -real -index 2 $rows] {
  puts $channel [join [lreplace $row 2 2 [format %.4f [lindex $row 2]]] \t]
}
close $channel

set check [dict get {max setup min hold} $side]
set channel [open $out/classes_$corner.txt w]
puts $channel "$check at $corner, clk at $::env(CLK_PERIOD) ns, parasitics $::env(STUDY_SPEF)"
puts $channel [format "%-22s %-16s %6s %6s %6s %9s %9s  %s" class unit ends fail "<$near_limit" WNS TNS "worst path"]
set report $out/paths_$corner.rpt
file delete $report
foreach key [lsort [dict keys $classes]] {
  lassign [split $key \t] class unit
  dict with classes $key {
    puts $channel [format "%-22s %-16s %6d %6d %6d %9.3f %9.3f  %s -> %s" $class $unit $ends $failing $near \
      $worst $tns $start $end]
    if {$worst < 0.3} {
      set from [get_pins -quiet $start]
      if {![llength $from]} { set from [get_ports $start] }
      set to [get_pins -quiet $end]
      if {![llength $to]} { set to [get_ports $end] }
      with_output_to_variable report_text {
        report_checks -path_delay $side -corner $corner -from $from -to $to -format full_clock_expanded \
          -fields {fanout cap slew} -digits 3
      }
      set stream [open $report a]
      puts $stream "#### $class, $unit"
      puts $stream $report_text
      close $stream
    }
  }
}
close $channel
set failing [llength [lmap row $rows { expr {[lindex $row 2] < 0 ? 1 : [continue]} }]]
puts "eco study: $check at $corner, [llength $rows] ends, $failing failing"

# Room for useful skew at the failing ends: the worst setup slack of the paths that each failing
# end's register launches. A later capture clock gives its own end that much, and takes it from
# these paths.
if {$side eq "max"} {
  set channel [open $out/launch_$corner.tsv w]
  puts $channel "end\tslack_ns\tlaunch_slack_ns"
  foreach row [lsort -real -index 2 $rows] {
    lassign $row class unit slack path_start path_end
    if {$slack >= 0} break
    set register [[get_pins $path_end] instance]
    set clock_pin [get_pins -of_objects $register -filter "is_clock == 1"]
    set launch_slack [launch_slack $clock_pin $corner]
    if {$launch_slack ne "none"} {
      set launch_slack [format %.4f $launch_slack]
    }
    puts $channel "$path_end\t[format %.4f $slack]\t$launch_slack"
  }
  close $channel
}
