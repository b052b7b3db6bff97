source [file join [file dirname [info script]] lib.tcl]

# Round settings
# The functional constraints take the period from CLK_PERIOD. Without it they would time the
# base period, so the round refuses to start.
if {![info exists ::env(CLK_PERIOD)]} {
  error "CLK_PERIOD is not set"
}
set period $::env(CLK_PERIOD)
set start_odb $::env(ECO_START)
# The round's own settings come from the environment, each with the default of a round that
# only repairs what fails:
#   ECO_SETUP_MARGIN   setup slack that the repair aims at (ns)
#   ECO_HOLD_MARGIN    hold slack that the repair aims at (ns)
#   ECO_CAPTURE_DELAY  cell of a delay buffer before the clock pins of the registers that capture
#                      an SRAM read with less setup slack than the margin; none by default
#   ECO_CAPTURE_ROOM   setup slack that the paths launched by such a register must keep (ns)
#   ECO_CAPTURE_LATE   time by which such a register may arrive after the latest register (ns)
#   ECO_TOUCHED_SHARE  share of the instances that a round may touch; only the check that the
#                      limit stops a round sets another
proc round_setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}
set setup_margin [round_setting ECO_SETUP_MARGIN 0.0]
set hold_margin [round_setting ECO_HOLD_MARGIN 0.0]
set capture_delay [round_setting ECO_CAPTURE_DELAY ""]
set capture_room [round_setting ECO_CAPTURE_ROOM 0.5]
set capture_late [round_setting ECO_CAPTURE_LATE 0.0]
set touched_share [round_setting ECO_TOUCHED_SHARE 0.04]
set slew_margin 20
set cap_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set diode sg13g2_antennanp

# Setup and hold at both corners and the electrical limits; returns the count of violations
proc report_violations {name} {
  global build_dir period
  set report $build_dir/reports/$name.rpt
  set setup_ends [sta::endpoint_violation_count max]
  set hold_ends [sta::endpoint_violation_count min]
  set slews [sta::max_slew_violation_count]
  set loads [sta::max_capacitance_violation_count]
  set fanouts [sta::max_fanout_violation_count]
  set summary [list "$name at $period ns"]
  foreach corner {slow fast} {
    lappend summary [format "  %-5s setup WNS %7.3f ns, TNS %7.3f ns, %4d ends failing; hold WNS %7.3f ns, TNS %7.3f ns, %4d ends failing" \
      $corner [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [failing_ends max $corner] [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner] \
      [failing_ends min $corner]]
  }
  lappend summary [format "  setup TNS %.3f ns, %d setup ends and %d hold ends failing" \
    [total_negative_slack -max] $setup_ends $hold_ends]
  lappend summary "  limits broken: $slews slew, $loads capacitance, $fanouts fanout"
  set channel [open $report w]
  puts $channel [join $summary \n]
  close $channel
  report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
  report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  puts [join $summary \n]
  return [expr {$setup_ends + $hold_ends + $slews + $loads + $fanouts}]
}

# Count of the ends whose worst path fails at one corner, setup (max) or hold (min)
proc failing_ends {side corner} {
  set paths [find_timing_paths -path_delay $side -corner $corner -slack_max 0 -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  return [llength [lmap path $paths { expr {[get_property $path slack] < 0 ? 1 : [continue]} }]]
}

# A delay buffer of cell before the clock pins of the registers that capture an SRAM read with
# less setup slack than margin at the slow corner, one for each leaf net, where every path that
# such a register launches keeps room. The SRAMs are clocked after these registers, and their
# read paths hold no logic that sizes could speed up (run record "160 MHz timing ECO").
# Returns the buffers.
proc delay_sram_captures {cell margin room late} {
  set pins_of_net {}
  set paths [find_timing_paths -path_delay max -corner slow -slack_max $margin -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $paths {
    set start [get_property $path startpoint]
    if {![on_macro $start]} continue
    set register [[get_property $path endpoint] instance]
    set clock_pin [get_pins -of_objects $register -filter "is_clock == 1"]
    if {[llength $clock_pin] != 1} {
      error "eco: [get_full_name $register] has [llength $clock_pin] clock pins"
    }
    set register [get_full_name $register]

    # A register that launches no timed path loses nothing by a later clock
    set launch_slack [launch_slack $clock_pin slow]
    if {$launch_slack ne "none" && $launch_slack < $room} {
      puts [format "eco: %s keeps its clock, its launched paths have %.3f ns" $register $launch_slack]
      continue
    }
    puts [format "eco: %s captures at %.3f ns, launches at %s ns" $register [get_property $path slack] $launch_slack]
    dict lappend pins_of_net [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
  }
  if {![dict size $pins_of_net]} {
    error "eco: capture delay planned, but no SRAM read end qualifies"
  }
  set latest [tcl::mathfunc::max {*}[dict values [register_clock_arrivals]]]
  set buffers {}
  dict for {net pins} $pins_of_net {
    # The leaf net is held with the rest of the tree while the round repairs
    set db_net [[ord::get_db_block] findNet $net]
    set held [$db_net isDoNotTouch]
    $db_net setDoNotTouch 0
    set buffer [insert_delay_before $pins $cell eco_capture_delay eco_capture_clock]
    $db_net setDoNotTouch $held
    set_dont_touch $buffer
    lappend buffers [get_full_name $buffer] [lmap pin $pins { get_full_name $pin }]
  }

  # A buffer that makes its registers later than the latest register by more than late is taken
  # out again, since the capture registers would then raise the top of the skew
  set kept {}
  set removed {}
  dict for {buffer arrival} [delay_buffer_arrivals $buffers] {
    if {$arrival > $latest + $late} {
      lappend removed $buffer
      puts [format "eco: %s taken out, its registers would arrive at %.3f ns, more than %.3f ns after the latest at %.3f ns" \
        $buffer $arrival $late $latest]
    } else {
      lappend kept $buffer
      puts [format "eco: %s before %d clock pins, which arrive at %.3f ns" $buffer \
        [llength [dict get $buffers $buffer]] $arrival]
    }
  }
  foreach buffer $removed {
    take_out_buffer $buffer
  }
  if {![llength $kept]} {
    error "eco: every capture delay buffer made its registers too late"
  }
  return $kept
}

# Master and place of every cell but fill
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    dict set states [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# Place of every decap cell, which the round keeps where it is
proc decap_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
      dict set states [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $states
}

# Cells that kept their master and place are locked while the rest is legalized, so that
# only new and resized cells move. The decap cells are locked too: left free, the legalizer
# moved about 2,200 of them in a round that only resized 32 cells.
proc legalize_new_cells {start} {
  set block [ord::get_db_block]
  set current [cell_states]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set unchanged [expr {[dict exists $start $name] && [dict exists $current $name] &&
      [dict get $start $name] eq [dict get $current $name]}]
    set decap [string match sg13g2_decap_* [[$inst getMaster] getName]]
    if {($unchanged || $decap) && ![$inst isFixed]} {
      lappend locked $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  adopt_region_cells
  detailed_placement
  foreach {inst status} $locked {
    $inst setPlacementStatus $status
  }
}

# Start
load_stage $start_odb 1 {slow fast} steps
set block [ord::get_db_block]
set start [cell_states]
set start_decaps [decap_states]
# The limit counts logic cells only, since the spare pools never count toward the block's size.
# It is a share of the base's cells in every round, so a later round reads the count from the
# record of the round before.
set start_record [file join [file dirname $start_odb] touched.txt]
if {[file exists $start_record]} {
  set channel [open $start_record]
  set found [regexp -line {^instances\s+([0-9]+) } [read $channel] -> instance_count]
  close $channel
  if {!$found} {
    error "$start_record: no instance count"
  }
} else {
  set instance_count [llength [lmap name [dict keys $start] { expr {[string match spare_pool* $name] ? [continue] : $name} }]]
}
set touched_limit [expr {int($touched_share * $instance_count)}]

extract_corners $build_dir/start_nominal.spef $build_dir/start
set violations_before [report_violations start]

if {$violations_before == 0 && [worst_slack -max] >= $setup_margin && [worst_slack -min] >= $hold_margin} {
  puts "eco: nothing violates or lies within the margins, so the round changes nothing"
  set violations_after 0
} else {
  # Frozen parts: clock nets and the cells that drive them, macros and registers.
  # A register keeps its size, because another would change the load on the tree.
  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    lappend held $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend held [$iterm getInst]
      }
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      lappend held $inst
    }
  }
  set held [lmap object [lsort -unique $held] { expr {[$object isDoNotTouch] ? [continue] : $object} }]
  foreach object $held {
    $object setDoNotTouch 1
  }

  # Repair by sizes and buffers alone, in the room of the fill cells. The decap cells stay.
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} {
      odb::dbInst_destroy $inst
    }
  }
  global_route -start_incremental
  if {$capture_delay ne ""} {
    set delayed [delay_sram_captures $capture_delay $setup_margin $capture_room $capture_late]
    puts "eco: [llength $delayed] capture delay buffers"
  }
  if {[sta::max_slew_violation_count] || [sta::max_capacitance_violation_count] || [sta::max_fanout_violation_count]} {
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  }

  # Each repair runs only where its check fails, because hold repair otherwise pads ends that
  # already meet it
  if {[worst_slack -max] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -sequence {size buffer} \
      -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_remap -skip_last_gasp
  }
  if {[worst_slack -min] < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only \
      -skip_pin_swap -skip_gate_cloning -skip_remap
  }
  legalize_new_cells $start

  # Routes of the touched nets
  # Every net on a pin of a new, resized or moved cell loses its wires and is routed again
  set rerouted {}
  dict for {name state} [cell_states] {
    if {[dict exists $start $name] && [dict get $start $name] eq $state} continue
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set rerouted [$net getName] $net
      }
    }
  }
  dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $rerouted] nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $build_dir/reports/drt.rpt -verbose 1
  set markers [finish_route]
  if {$markers} {
    error "eco: detailed route left $markers markers"
  }

  # Antennas of the new routes
  set faults [check_antennas -report_file $build_dir/reports/antenna_routed.rpt]
  if {$faults} {
    repair_antennas $diode -ratio_margin 10
    global_connect
    legalize_new_cells $start
    detailed_route -output_drc $build_dir/reports/antenna_drt.rpt -verbose 1
    set faults [check_antennas -report_file $build_dir/reports/antenna.rpt]
  }
  if {$faults} {
    error "eco: $faults antenna faults left"
  }
  check_wiring

  filler_placement $fill_cells
  global_connect
  check_placement

  foreach object $held {
    $object setDoNotTouch 0
  }

  extract_corners $build_dir/end_nominal.spef $build_dir/end
  set violations_after [report_violations end]
}

# Record of the round
# Counted as sign-off counts its goal: a resized cell that the legalizer also moved counts as
# resized and as moved
set end [cell_states]
set removed [lmap name [dict keys $start] { expr {[dict exists $end $name] ? [continue] : $name} }]
if {[llength $removed]} {
  error "eco: [llength $removed] cells of the start were removed, among them [lindex $removed 0]"
}
set end_decaps [decap_states]
set shifted [lmap name [dict keys $start_decaps] {
  expr {[dict exists $end_decaps $name] && [dict get $end_decaps $name] eq [dict get $start_decaps $name] ? [continue] : $name}
}]
if {[llength $shifted]} {
  error "eco: [llength $shifted] decap cells were moved or removed, among them [lindex $shifted 0]"
}
set rows {}
set counts {added 0 resized 0 moved 0}
dict for {name state} $end {
  lassign $state master x y orient
  if {![dict exists $start $name]} {
    set kinds added
    set before -
  } else {
    set before [lindex [dict get $start $name] 0]
    set kinds {}
    if {$before ne $master} {
      lappend kinds resized
    }
    if {[lrange [dict get $start $name] 1 end] ne [lrange $state 1 end]} {
      lappend kinds moved
    }
    if {![llength $kinds]} continue
  }
  foreach kind $kinds {
    dict incr counts $kind
  }
  lappend rows [format "%-14s %-48s %-20s %-20s %10.3f %10.3f" [join $kinds +] $name $before $master [um $x] [um $y]]
}
set touched [tcl::mathop::+ {*}[dict values $counts]]
set channel [open $build_dir/touched.txt w]
puts $channel "start       $start_odb"
puts $channel "period      $period ns"
puts $channel "instances   $instance_count of the base (fill, decap and spare pools aside)"
puts $channel [format "limit       %d (%.0f%%)" $touched_limit [expr {100.0 * $touched_share}]]
dict for {kind count} $counts {
  puts $channel [format "%-11s %d" $kind $count]
}
puts $channel [format "touched     %d (%.2f%%)" $touched [expr {100.0 * $touched / $instance_count}]]
puts $channel "violations  $violations_before before, $violations_after after"
puts $channel ""
puts $channel [format "%-14s %-48s %-20s %-20s %10s %10s" kind instance before after x_um y_um]
puts $channel [join [lsort $rows] \n]
close $channel
puts [format "eco: %d of %d cells touched (added %d, resized %d, moved %d), limit %d" $touched $instance_count \
  [dict get $counts added] [dict get $counts resized] [dict get $counts moved] $touched_limit]
if {$touched > $touched_limit} {
  error "eco: $touched cells touched, over the limit of $touched_limit"
}

write_db $build_dir/$design.odb
write_def $build_dir/$design.def
write_verilog -remove_cells {sg13g2_fill_*} $build_dir/$design.v
