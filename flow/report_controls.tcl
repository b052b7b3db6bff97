source [file join [file dirname [info script]] report_session.tcl]

# Buffers and inverters from a root pin or port forward, down to the first other cell on each branch.
# Returns a dict: drivers (root and buffer outputs), inputs (buffer inputs), the buffer count, the
# sinks, and the count of buffers between the root and each sink.
proc trace_tree {root} {
  set drivers [list $root]
  set inputs {}
  set buffers 0
  set sinks {}
  set levels {}
  set front [list $root 0]
  while {[llength $front]} {
    set next {}
    foreach {driver level} $front {
      set net [get_nets -of_objects $driver]
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[is_buffer $cell]} {
          set output [get_pins -of_objects $cell -filter "direction == output"]
          lappend drivers $output
          lappend inputs $load
          lappend next $output [expr {$level + 1}]
          incr buffers
        } else {
          lappend sinks $load
          lappend levels $level
        }
      }
      foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
        lappend sinks $port
        lappend levels $level
      }
    }
    set front $next
  }
  if {![llength $sinks]} {
    error "[get_full_name $root] drives no sink"
  }
  return [dict create drivers $drivers inputs $inputs buffers $buffers sinks $sinks levels $levels]
}

# A timing figure of a pin; a pin that the analysis does not reach stops the report
proc pin_figure {object property} {
  set value [get_property $object $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "no $property at [get_full_name $object]: $value"
  }
  return $value
}

# Worst recovery or removal check at the sinks, from the checks themselves. Returns
# {slack count startpoint}, or {} where the sinks have no such check.
proc worst_async_check {label tree delay} {
  set check [dict get {max recovery min removal} $delay]
  set sinks [dict get $tree sinks]
  with_output_to_variable ends { report_checks -path_delay $delay -to $sinks -path_group asynchronous \
    -format end -group_path_count [llength $sinks] -digits 3 }
  set slacks [regexp -all -inline -line {^\S+\s+\(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \((?:MET|VIOLATED)\)$} $ends]
  if {![llength $slacks]} {
    if {[regexp {No paths found} $ends]} {
      return {}
    }
    error "$label: unreadable $check report\n$ends"
  }
  set slacks [lmap {line slack} $slacks { set slack }]
  with_output_to_variable path { report_checks -path_delay $delay -to $sinks -path_group asynchronous \
    -format full_clock_expanded -digits 3 }
  puts "$label: worst $check check\n$path"
  if {![regexp "\\($check check against" $path] || ![regexp -line {^Startpoint: (\S+)} $path -> start]
    || ![regexp -line {^\s+([-0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $path -> slack]} {
    error "$label: unreadable $check path\n$path"
  }
  set worst [tcl::mathfunc::min {*}$slacks]
  if {abs($worst - $slack) > 0.0015} {
    error "$label: worst $check slack $worst of the endpoint list against $slack of its path"
  }
  return [list $slack [llength $slacks] $start]
}

proc judge_depth {label tree} {
  global level_limit
  set depth [tcl::mathfunc::max {*}[dict get $tree levels]]
  judge [expr {$depth <= $level_limit}] "$label depth $depth levels, limit $level_limit"
}

# Table row of one tree: structure, slews and arrival spread at the sinks
proc tree_row {label tree recovery removal} {
  global mode corner
  set sinks [dict get $tree sinks]
  set levels [dict get $tree levels]
  set tree_pins [concat [dict get $tree drivers] [dict get $tree inputs] $sinks]
  set tree_slews [lmap object $tree_pins { pin_figure $object slew_max }]
  set sink_slews [lmap object $sinks { pin_figure $object slew_max }]
  set slowest [lindex $tree_pins [lsearch -exact -real $tree_slews [tcl::mathfunc::max {*}$tree_slews]]]
  puts "$label: slowest transition at [get_full_name $slowest]"
  foreach edge {rise fall} {
    set arrivals [lmap object $sinks { pin_figure $object arrival_max_$edge }]
    set first [tcl::mathfunc::min {*}$arrivals]
    set last [tcl::mathfunc::max {*}$arrivals]
    set spread($edge) [expr {$last - $first}]
    puts [format "%s: %s arrival %.3f to %.3f ns, latest at %s" $label $edge $first $last \
      [get_full_name [lindex $sinks [lsearch -exact -real $arrivals $last]]]]
  }

  # A reset without removal checks reads untimed, a test control has neither check
  lassign {- - - -} recovery_slack async_sinks recovery_start removal_slack
  if {[llength $recovery]} {
    lassign $recovery recovery_slack async_sinks recovery_start
    set recovery_slack [format %.3f $recovery_slack]
    set removal_slack [expr {[llength $removal] ? [format %.3f [lindex $removal 0]] : "untimed"}]
  }
  return [format "%-5s %-5s %-10s %6d %5d %7d %9.3f %9.3f %11.3f %11.3f %5s %8s %8s  %s" $mode $corner \
    $label [llength $sinks] [tcl::mathfunc::max {*}$levels] [dict get $tree buffers] \
    [tcl::mathfunc::max {*}$tree_slews] [tcl::mathfunc::max {*}$sink_slews] $spread(rise) $spread(fall) \
    $async_sinks $recovery_slack $removal_slack $recovery_start]
}

set rows [list [format "%-5s %-5s %-10s %6s %5s %7s %9s %9s %11s %11s %5s %8s %8s  %s" mode corner net \
  sinks depth buffers tree_slew sink_slew rise_spread fall_spread async recovery removal recovery_from]]

# Resets
# In shift mode the tester drives every clear pin through the selector, and the constraints
# take the reset ports out of hold timing, so only there may the removal checks be missing.
foreach label {core_reset axi_reset} {
  set tree [trace_tree [get_pins -of_objects [reset_root_net $label] -filter "direction == output"]]
  set recovery [worst_async_check $label $tree max]
  if {![llength $recovery]} {
    error "$label: no recovery check at its sinks"
  }
  set removal [worst_async_check $label $tree min]
  if {![llength $removal]} {
    if {$mode ne "shift"} {
      error "$label: no removal check at its sinks"
    }
    puts "$label: no removal check at its sinks"
  }
  lappend rows [tree_row $label $tree $recovery $removal]

  judge_depth $label $tree
  judge [expr {[lindex $recovery 0] >= 0}] [format "%s recovery slack %+.3f ns, limit 0 ns" $label [lindex $recovery 0]]
  if {[llength $removal]} {
    judge [expr {[lindex $removal 0] >= 0}] [format "%s removal slack %+.3f ns, limit 0 ns" $label [lindex $removal 0]]
  } else {
    note "$label removal not timed"
  }
}

# Test controls
# Both modes hold scan_en and test_mode constant, which leaves their trees without arrivals. They
# are released as in the flow's steps (input delay 0 on clk) after the resets have been reported.
free_test_controls
foreach label {scan_en test_mode} {
  set tree [trace_tree [get_ports $label]]
  lappend rows [tree_row $label $tree {} {}]
  if {$label eq "scan_en"} {
    judge_depth $label $tree
  }
}

set channel [open $::env(REPORT_FILE) w]
puts $channel [join $rows \n]
close $channel
puts [join $rows \n]
write_limit_file
puts "report_controls $mode $corner: [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]] s"
