source [file join [file dirname [info script]] report_session.tcl]
if {![info exists ::env(REPORT_BIN_FILE)]} {
  error "REPORT_BIN_FILE is not set"
}

proc is_clock_gate {cell} {
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      return 1
    }
  }
  return 0
}

# Buffers and inverters in series from a driver to each clock pin it reaches, through clock gates.
# Returns a dict of full pin name to that count. Other loads are listed in the log.
proc clock_levels {driver} {
  set levels {}
  set front [list $driver 0]
  while {[llength $front]} {
    set next {}
    foreach {driver level} $front {
      foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[is_buffer $cell]} {
          lappend next [get_pins -of_objects $cell -filter "direction == output"] [expr {$level + 1}]
        } elseif {[get_property $load is_register_clock] || [is_macro $cell]} {
          dict set levels [get_full_name $load] $level
        } elseif {[is_clock_gate $cell]} {
          lappend next [get_pins -of_objects $cell -filter "direction == output"] $level
        } else {
          puts "clock load that is no sink: [get_full_name $load] ([get_property $cell ref_name])"
        }
      }
    }
    set front $next
  }
  return $levels
}

# Rising-edge arrival midway between early and late, as sign-off takes it
proc clock_arrival_mid {pin clock} {
  global corner
  with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising edge of $clock at [get_full_name $pin]\n$text"
  }
  return [expr {($early + $late) / 2.0}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc is_macro {cell} {
  return [expr {[get_property $cell is_macro] || [[[sta::sta_to_db_inst $cell] getMaster] isBlock]}]
}

# Group figures: count, mean and max minus min of the arrivals, dashes for an empty group
proc group_columns {arrivals} {
  if {![llength $arrivals]} {
    return [list 0 - -]
  }
  return [list [llength $arrivals] [format %.3f [mean $arrivals]] \
    [format %.3f [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]]
}

# Macros of the design
set srams [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *]
if {![llength $srams]} {
  error "no SRAMs found"
}

set columns "%-5s %-5s %-7s %6s %5s %7s %8s %7s %6s  %4s %7s %6s  %4s %7s %6s  %4s %7s %6s  %6s %6s"
set rows [list [format $columns mode corner clock period regs ins_min ins_mean ins_max skew \
  sram mean skew capt mean skew rest mean skew lvl_min lvl_max]]

foreach name {clk axi_clk} {
  set clock [get_clocks -quiet $name]
  if {[llength $clock] != 1} {
    error "no clock $name"
  }
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    error "$name: [llength $sources] sources, expected one port"
  }

  # Registers as sign-off counts them: rising edge, no macros and no clock gates
  set registers {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![is_macro $cell] && ![is_clock_gate $cell]} {
      lappend registers $pin
    }
  }
  if {![llength $registers]} {
    error "$name: no register clock pins"
  }

  # SRAM clock pins on this clock
  set sram_pins {}
  foreach sram $srams {
    set pin [get_pins -of_objects $sram -filter "name == A_CLK"]
    if {[llength $pin] != 1} {
      error "[get_full_name $sram]: no A_CLK pin"
    }
    if {$name in [lmap one [get_property $pin clocks] { get_name $one }]} {
      lappend sram_pins $pin
    }
  }

  # Flops that capture the SRAMs' read data
  set captured {}
  foreach sram $srams {
    foreach pin [sram_capture_clocks [get_full_name $sram]] {
      dict set captured [get_full_name $pin] 1
    }
  }

  # Tree levels from the clock port, to every register and SRAM
  set levels [clock_levels [lindex $sources 0]]
  set sink_levels {}
  foreach pin [concat $registers $sram_pins] {
    set pin_name [get_full_name $pin]
    if {![dict exists $levels $pin_name]} {
      error "$name: $pin_name is not reached through buffers and gates from [get_full_name [lindex $sources 0]]"
    }
    lappend sink_levels [dict get $levels $pin_name]
  }
  set register_depth [tcl::mathfunc::max {*}[lmap pin $registers { dict get $levels [get_full_name $pin] }]]

  # Arrivals by group
  set all {}
  set capture {}
  set capture_pins {}
  set rest {}
  set rest_pins {}
  set placed {}
  foreach pin $registers {
    set arrival [clock_arrival_mid $pin $name]
    lappend all $arrival
    if {[dict exists $captured [get_full_name $pin]]} {
      lappend capture $arrival
      lappend capture_pins $pin
    } else {
      lappend rest $arrival
      lappend rest_pins $pin
    }
    lappend placed [list [lindex [pin_location $pin] 0] $arrival]
  }
  set sram_arrivals [lmap pin $sram_pins { clock_arrival_mid $pin $name }]
  foreach {group pins arrivals} [list registers $registers $all capture $capture_pins $capture \
    rest $rest_pins $rest sram $sram_pins $sram_arrivals] {
    if {![llength $arrivals]} continue
    set first [tcl::mathfunc::min {*}$arrivals]
    set last [tcl::mathfunc::max {*}$arrivals]
    puts [format "%s %s: %d pins from %.4f ns (%s) to %.4f ns (%s)" $name $group [llength $arrivals] \
      $first [get_full_name [lindex $pins [lsearch -exact -real $arrivals $first]]] \
      $last [get_full_name [lindex $pins [lsearch -exact -real $arrivals $last]]]]
  }
  foreach pin $sram_pins arrival $sram_arrivals {
    puts [format "%s: %s at %.3f ns" $name [get_full_name $pin] $arrival]
  }
  set first [tcl::mathfunc::min {*}$all]
  set last [tcl::mathfunc::max {*}$all]

  lappend rows [format $columns $mode $corner $name [format %.3f [get_property $clock period]] \
    [llength $all] [format %.3f $first] [format %.3f [mean $all]] [format %.3f $last] \
    [format %.3f [expr {$last - $first}]] {*}[group_columns $sram_arrivals] \
    {*}[group_columns $capture] {*}[group_columns $rest] \
    [tcl::mathfunc::min {*}$sink_levels] [tcl::mathfunc::max {*}$sink_levels]]

  # Skew limit, and the insertion and depth beside the base's
  if {$name eq "clk" && $corner eq "slow"} {
    set skew [expr {$last - $first}]
    judge [expr {$skew <= $skew_limit}] [format "clk skew at the registers %.3f ns, limit %s ns" $skew $skew_limit]
    if {$mode eq "func"} {
      note [format "clk insertion %.3f ns at the latest register, base 2.056 ns" $last]
      note [format "clk mean insertion %.3f ns, base 1.942 ns" [mean $all]]
      note "clk tree depth $register_depth levels to a register, base 11"
    }
  }

  # clk latency along the long axis, in eight bins of the die's width
  if {$name eq "clk"} {
    set die [[ord::get_db_block] getDieArea]
    set left [um [$die xMin]]
    set width [expr {[um [$die xMax]] - $left}]
    set bin_count 8
    for {set bin 0} {$bin < $bin_count} {incr bin} {
      set in_bin($bin) {}
    }
    foreach item $placed {
      lassign $item x arrival
      set bin [expr {min($bin_count - 1, max(0, int(($x - $left) / $width * $bin_count)))}]
      lappend in_bin($bin) $arrival
    }
    set bin_header [format "%-5s %-5s %-5s" mode corner value]
    set bin_rows {}
    foreach value {flops mean max} {
      set row [format "%-5s %-5s %-5s" $mode $corner $value]
      for {set bin 0} {$bin < $bin_count} {incr bin} {
        if {$value eq "flops"} {
          append bin_header [format " %11s" [format "%.0f-%.0f" [expr {$left + $bin * $width / $bin_count}] \
            [expr {$left + ($bin + 1) * $width / $bin_count}]]]
          append row [format " %11d" [llength $in_bin($bin)]]
        } elseif {![llength $in_bin($bin)]} {
          append row [format " %11s" -]
        } elseif {$value eq "mean"} {
          append row [format " %11.3f" [mean $in_bin($bin)]]
        } else {
          append row [format " %11.3f" [tcl::mathfunc::max {*}$in_bin($bin)]]
        }
      }
      lappend bin_rows $row
    }
  }
}

set channel [open $::env(REPORT_FILE) w]
puts $channel [join $rows \n]
close $channel
set channel [open $::env(REPORT_BIN_FILE) w]
puts $channel [join [concat [list $bin_header] $bin_rows] \n]
close $channel
puts [join $rows \n]
puts [join [concat [list $bin_header] $bin_rows] \n]
write_limit_file
puts "report_clocks $mode $corner: [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]] s"
