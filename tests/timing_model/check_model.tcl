# Port slacks of the Liberty model against the routed block, one folder per revision and corner

proc read_results {file} {
  if {![file exists $file]} {
    error "$file is missing"
  }
  set results {periods {} references {} ports {} constants {} unread {}}
  set channel [open $file]
  foreach line [split [string trim [read $channel]] \n] {
    switch -- [lindex $line 0] {
      period {
        dict set results periods [lindex $line 1] [lindex $line 2]
      }
      reference {
        dict set results references [lindex $line 1] [lrange $line 2 3]
      }
      port {
        if {[llength $line] != 7} {
          error "$file: unreadable port line: $line"
        }
        lassign $line - name direction check slack clock credit
        dict set results ports $name direction $direction
        dict set results ports $name $check [list $slack $clock $credit]
      }
      constant {
        dict lappend results constants [lindex $line 1]
      }
      unread {
        dict lappend results unread [lindex $line 1]
      }
      default {
        error "$file: unknown line: $line"
      }
    }
  }
  close $channel
  return $results
}

# The model's ports are timed from the ideal clock edge at the block's pin, the block's from the
# reference register. Launch takes its late arrival and capture its early one.
proc reference_shift {references direction check clock} {
  if {$clock eq "-"} {
    return 0.0
  }
  lassign [dict get $references $clock] early late
  switch -- $direction,$check {
    input,setup { return [expr {-$late}] }
    input,hold { return $early }
    output,setup { return $early }
    output,hold { return [expr {-$late}] }
  }
}

if {![llength $argv]} {
  error "no result folders given"
}
set failures 0
set limits 0
set unread_ports 0
set results 0
foreach folder $argv {
  set label [file join {*}[lrange [file split $folder] end-1 end]]
  set block [read_results $folder/block.txt]
  set model [read_results $folder/model.txt]
  set periods [dict get $block periods]
  if {$periods ne [dict get $model periods]} {
    puts "$label FAIL clocks differ: block $periods, model [dict get $model periods]"
    incr failures
    continue
  }
  set period [tcl::mathfunc::min {*}[dict values $periods]]
  set tolerance [expr {0.02 * $period}]
  set references [dict get $block references]
  set insertion [tcl::mathfunc::max {*}[lmap {clock arrivals} $references { lindex $arrivals 1 }]]

  set constants [lsort [dict get $block constants]]
  if {$constants ne [lsort [dict get $model constants]]} {
    puts "$label FAIL ports held by case analysis differ: block $constants, model [lsort [dict get $model constants]]"
    incr failures
  }

  set names [lsort -dictionary -unique [concat [dict keys [dict get $block ports]] [dict keys [dict get $model ports]]]]
  if {![llength $names]} {
    puts "$label FAIL no ports timed"
    incr failures
  }
  set worst {setup 0.0 hold 0.0}
  set credits {setup 0.0 hold 0.0}
  puts [format "%-9s %-18s  %-5s %9s %9s %6s  %-5s %9s %9s %6s" views port check block model diff check block model diff]
  foreach name $names {
    incr results
    set row [format "%-9s %-18s" $label $name]
    set faults {}
    set notes {}
    foreach side {block model} {
      if {![dict exists [set $side] ports $name]} {
        lappend faults "no $side port"
      }
    }
    if {[llength $faults]} {
      puts "$row FAIL [join $faults {, }]"
      incr failures
      continue
    }
    set direction [dict get $block ports $name direction]
    set checked 0
    foreach check {setup hold} {
      lassign [dict get $block ports $name $check] block_slack block_clock credit
      lassign [dict get $model ports $name $check] model_slack model_clock
      if {$block_slack eq "none" && $model_slack eq "none"} {
        append row [format "  %-5s %24s" $check "none"]
        continue
      }
      incr checked
      if {$block_slack eq "none" || $model_slack eq "none"} {
        set shown [lmap slack [list $block_slack $model_slack] { expr {$slack eq "none" ? $slack : [format %.3f $slack]} }]
        append row [format "  %-5s %9s %9s %6s" $check {*}$shown ""]
        lappend faults "$check slack on one side only"
        continue
      }
      if {$block_clock ne $model_clock} {
        lappend faults "$check clock $block_clock against $model_clock"
      }
      # The block's output budgets count from its reference register, so the block's slack holds the
      # reconvergence credit of the tree path that the launch register shares with it. The model
      # cannot see that path and is pessimistic by the credit, which is taken off the block's slack.
      set model_slack [expr {$model_slack + [reference_shift $references $direction $check $block_clock]}]
      set difference [expr {$model_slack - ($block_slack - $credit)}]
      if {$credit > 0.0} {
        dict set credits $check [expr {max([dict get $credits $check], $credit)}]
      }
      append row [format "  %-5s %9.3f %9.3f %+6.3f" $check $block_slack $model_slack $difference]
      if {abs($difference) <= $tolerance} {
        dict set worst $check [expr {max([dict get $worst $check], abs($difference))}]
      } elseif {$block_clock eq "-" && $difference > 0 && $difference <= $insertion + $tolerance} {
        # A bound set from the port with -ignore_clock_latency leaves out the capture clock's
        # insertion, which every arc of the model holds, so the model reads better by up to that
        lappend notes "$check bound ignores the clock insertion that the model's arc holds"
      } else {
        lappend faults [format "%s differs by %.3f ns, over %.3f" $check $difference $tolerance]
      }
    }
    set unread [expr {$name in [dict get $block unread]}]
    if {!$checked && !$unread} {
      lappend faults "no timing check on either side"
    }
    if {[llength $faults]} {
      puts "$row  FAIL [join $faults {, }]"
      incr failures
    } elseif {[llength $notes]} {
      puts "$row  LIMIT [join $notes {, }]"
      incr limits
    } elseif {!$checked} {
      puts "$row  unread"
      incr unread_ports
    } else {
      puts "$row  ok"
    }
  }
  puts [format "%s: %d ports, %d held constant, worst agreeing difference %.3f ns setup and %.3f ns hold,\
    tolerance %.3f ns, largest reconvergence credit taken off %.3f ns setup and %.3f ns hold" $label \
    [llength $names] [llength $constants] [dict get $worst setup] [dict get $worst hold] $tolerance \
    [dict get $credits setup] [dict get $credits hold]]
}

if {$failures} {
  puts "MODEL CHECK FAILED: $failures of $results port results disagree, $limits beyond the model's reach"
  exit 1
}
puts "MODEL CHECK PASSED: [expr {$results - $limits - $unread_ports}] of $results port results agree,\
  $unread_ports unread, $limits beyond the model's reach (LIMIT)"
