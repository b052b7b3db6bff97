# Shared paths, views and procedures of the layout flow

set design     $::env(DESIGN)
set build_dir  $::env(BUILD_DIR)
set platform   $::env(PLATFORM_DIR)
set sram_views $::env(SRAM_DIR)
set sdc_file   $::env(SDC_FILE)
set flow_dir   [file dirname [file normalize [info script]]]

# Outline, arrangement, pins, grid, region, spare pools and tree plan of the configuration
source $::env(LAYOUT_SETTINGS)

set sram_masters {}
foreach {role master pattern count} $sram_roles {
  if {$master ni $sram_masters} {
    lappend sram_masters $master
  }
}

# Liberty by corner
set corner_libs(slow) sg13g2_stdcell_slow_1p08V_125C
set corner_libs(typ)  sg13g2_stdcell_typ_1p20V_25C
set corner_libs(fast) sg13g2_stdcell_fast_1p32V_m40C
set sram_suffix(slow) slow_1p08V_125C
set sram_suffix(typ)  typ_1p20V_25C
set sram_suffix(fast) fast_1p32V_m55C

set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

proc read_corner_libraries {corners} {
  global platform sram_views sram_masters corner_libs sram_suffix
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $platform/lib/$corner_libs($corner).lib
    foreach master $sram_masters {
      read_liberty -corner $corner $sram_views/lib/${master}_$sram_suffix($corner).lib
    }
  }
}

# Timing set-up of a stage: libraries, database, constraints and wire values.
# The SDC reads ::clock_tree_built to choose ideal or propagated clock arrivals. The hand-off
# views take the functional constraints as written, the steps take them with free test controls.
proc load_stage {odb {tree_built 0} {corners {slow fast}} {constraints steps}} {
  global platform sdc_file dont_use_cells build_dir
  file mkdir $build_dir/reports
  set_thread_count $::env(LAYOUT_THREADS)
  read_corner_libraries $corners
  read_db $odb
  set ::clock_tree_built $tree_built
  read_constraints $sdc_file
  if {$constraints eq "steps"} {
    free_test_controls
  }
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  set_wire_values $corners
  set_dont_use $dont_use_cells
  if {[llength [[ord::get_db_block] getTrackGrids]]} {
    set_signal_layers
  }
}

# Wire values of the platform, with each corner's capacitance scaled as sign-off scales its
# extraction. With the nominal values at every corner, repair saw long wires 12% lighter than
# sign-off's slow corner does and left paths across the block short by up to 0.3 ns. The platform
# gives Metal1 no capacitance; a layout settings file may give it one (metal1_capacitance, pF/um).
set corner_cap_scale {slow 1.12 typ 1.0 fast 0.88}

proc set_wire_values {corners} {
  global platform corner_cap_scale metal1_capacitance
  source $platform/setRC.tcl
  set channel [open $platform/setRC.tcl]
  set text [read $channel]
  close $channel
  set layers [regexp -all -inline -line {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $text]
  set wires [regexp -all -inline -line {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $text]
  if {[llength $layers] != 5 * 4 || [llength $wires] != 2 * 4} {
    error "setRC.tcl: expected 5 layer and 2 wire values, read [expr {[llength $layers] / 4}] and [expr {[llength $wires] / 4}]"
  }
  foreach corner $corners {
    set scale [dict get $corner_cap_scale $corner]
    foreach {line layer resistance capacitance} $layers {
      if {$layer eq "Metal1" && [info exists metal1_capacitance]} {
        set capacitance $metal1_capacitance
      }
      set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
    foreach {line kind resistance capacitance} $wires {
      set_wire_rc -corner $corner -$kind -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
  }
}

# The router's database holds the via layers' resistance at a tenth of the technology LEF's
# value, and its extraction then read long clock branches up to 80 ps early against sign-off's.
# Every cut layer gets the LEF's value again before an extraction.
proc set_cut_resistances {} {
  global platform
  set channel [open $platform/lef/sg13g2_tech.lef]
  set text [read $channel]
  close $channel
  set found {}
  foreach {block name body} [regexp -all -inline {\nLAYER (\S+)\s*\n(.*?)\nEND \1\M} $text] {
    if {![regexp {TYPE\s+CUT\s*;} $body] || ![regexp -line {^\s*RESISTANCE ([0-9.]+) ;} $body -> ohms]} continue
    [[ord::get_db_tech] findLayer $name] setResistance $ohms
    lappend found $name
  }
  foreach layer {Cont Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
    if {$layer ni $found} {
      error "sg13g2_tech.lef: no resistance read for the cut layer $layer"
    }
  }
}

# Sign-off extracts once with the kit's nominal rules and spreads the result to its corners by
# scaling the capacitance. Steps that must see sign-off's slacks do the same: the nominal file,
# then a file for each corner, read for that corner.
proc extract_corners {nominal prefix} {
  global platform
  set_cut_resistances
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $nominal
  set channel [open $nominal]
  set text [read $channel]
  close $channel
  foreach {corner scale} {slow 1.12 fast 0.88} {
    if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled] != 1} {
      error "[file tail $nominal]: no capacitance unit line of 1 PF to scale"
    }
    set channel [open ${prefix}_$corner.spef w]
    puts -nonewline $channel $scaled
    close $channel
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}

# The constraints, read so that one that matches nothing stops the run
proc read_constraints {file} {
  with_output_to_variable messages { read_sdc $file }
  puts -nonewline $messages
  set unmatched [regexp -all -line {not found|does nothing} $messages]
  if {$unmatched} {
    error "$file: $unmatched warnings of constraints that match nothing"
  }
}

proc set_signal_layers {} {
  set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5
}

# The functional constraints hold scan_en and test_mode low. The flow leaves them free, so that
# the shift paths through the scan data pins get hold repair too, and one repair serves both modes.
# Both then get a full clk cycle to reach their pins, and no hold check, which neither mode has.
proc free_test_controls {} {
  set controls [get_ports {scan_en test_mode}]
  unset_case_analysis $controls
  set_input_delay -clock clk 0.0 $controls
  set_false_path -hold -from $controls
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
}

proc stage_report {name} {
  global build_dir
  set report $build_dir/reports/$name.rpt
  file mkdir [file dirname $report]
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $report
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
  report_tns -digits 3 >> $report
  report_wns -max -digits 3 >> $report
  report_wns -min -digits 3 >> $report
  report_design_area >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  puts "$name: setup WNS [format %.3f [worst_slack -max]] ns, TNS [format %.3f [total_negative_slack -max]] ns,\
    hold WNS [format %.3f [worst_slack -min]] ns"
  report_design_area
}

# SRAMs of one master whose instance names match a role pattern, in way order
proc srams_of {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match -nocase $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc um {dbu} { return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}] }
proc dbu {um} { return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}] }

# Early and late arrival of the rising clock edge at a pin
proc clock_arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock edge reaches [get_full_name $pin]"
  }
  return [list $early $late]
}

# Clock pins of the flops that capture an SRAM's read data
proc sram_capture_clocks {sram} {
  set clock_pins {}
  foreach pin [get_fanout -from [get_pins $sram/A_DOUT*] -endpoints_only] {
    set cell [get_cells -of_objects $pin]
    foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"] {
      if {[lsearch -exact $clock_pins $clock_pin] < 0} {
        lappend clock_pins $clock_pin
      }
    }
  }
  if {![llength $clock_pins]} {
    error "no capture flop found behind $sram"
  }
  return $clock_pins
}

proc mid_arrival {pin} {
  lassign [clock_arrival $pin slow] early late
  return [expr {($early + $late) / 2.0}]
}

# SRAM clock arrival less the earliest of its capture flops, at the slow corner
proc sram_clock_margin {sram} {
  set captures [lmap pin [sram_capture_clocks $sram] { mid_arrival $pin }]
  return [expr {[tcl::mathfunc::min {*}$captures] - [mid_arrival [get_pins $sram/A_CLK]]}]
}

proc sram_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# A buffer before some register clock pins of one net, at their centre. Spare flops among them are
# dont_touch, which would stop the insertion, so they are freed for it.
proc insert_delay_before {pins cell name net_name} {
  set x 0.0
  set y 0.0
  set held {}
  foreach pin $pins {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set box [$inst getBBox]
    set x [expr {$x + [um [$box xMin]]}]
    set y [expr {$y + [um [$box yMin]]}]
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held $inst
    }
  }
  set count [llength $pins]
  set buffer [insert_buffer -buffer_cell $cell -load_pins $pins \
    -location [list [expr {$x / $count}] [expr {$y / $count}]] -buffer_name $name -net_name $net_name]
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  return $buffer
}

# Whether a timing pin is on an SRAM macro
proc on_macro {pin} {
  if {[$pin is_top_level_port]} { return 0 }
  return [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
}

# Worst setup slack at a corner of the paths that a register's clock pin launches, or none
proc launch_slack {clock_pin corner} {
  set launched [find_timing_paths -path_delay max -corner $corner -from $clock_pin -group_path_count 1]
  return [expr {[llength $launched] ? [get_property [lindex $launched 0] slack] : "none"}]
}

# Latest clock arrival at the pins behind each delay buffer: {buffer {pin ...} ...} to
# {buffer arrival ...}
proc delay_buffer_arrivals {inserted} {
  set arrivals {}
  foreach {buffer pins} $inserted {
    dict set arrivals $buffer [tcl::mathfunc::max {*}[lmap pin $pins { mid_arrival [get_pins $pin] }]]
  }
  return $arrivals
}

# A buffer taken out again, its loads joined back to its input net. The resizer refuses to remove
# a buffer between held nets and registers, so the database is edited directly, with the nets
# and loads released for the moment.
proc take_out_buffer {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  set input_held [$input isDoNotTouch]
  $input setDoNotTouch 0
  foreach iterm [$output getITerms] {
    set load [$iterm getInst]
    if {$load eq $inst} continue
    set held [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $input
    $load setDoNotTouch $held
  }
  $inst setDoNotTouch 0
  $output setDoNotTouch 0
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  $input setDoNotTouch $input_held
  if {[$block findInst $name] ne "NULL"} {
    error "$name could not be taken out"
  }
}

# Delay buffers {buffer {pin ...} ...} after their insertion: one that makes any of its registers
# later than latest is taken out again, the others stay, dont_touch. Returns the names taken out.
proc settle_delay_buffers {inserted latest parasitics} {
  estimate_parasitics $parasitics
  set removed {}
  dict for {buffer worst} [delay_buffer_arrivals $inserted] {
    if {$worst > $latest} {
      lappend removed [get_full_name $buffer]
    } else {
      set_dont_touch $buffer
    }
  }
  if {[llength $removed]} {
    remove_buffers {*}$removed
    foreach name $removed {
      if {[llength [get_cells -quiet $name]]} {
        take_out_buffer $name
      }
    }
    estimate_parasitics $parasitics
  }
  return $removed
}

# A buffer on the leaf nets of the capture flops of every SRAM that leads them by less than lead,
# in up to three rounds, with wires estimated as parasitics says (-placement or -global_routing).
# A buffer that makes its flops later than the latest register stays out, because the capture
# flops would then set the top of the skew: such an SRAM keeps the smaller lead.
proc delay_late_captures {lead parasitics} {
  set delayed 0
  set given_up {}
  set latest [tcl::mathfunc::max {*}[dict values [register_clock_arrivals]]]
  for {set round 0} {$round < 3} {incr round} {
    set late [lmap sram [sram_names] {
      expr {[sram_clock_margin $sram] < $lead && $sram ni $given_up ? $sram : [continue]}
    }]
    if {![llength $late]} break
    set inserted {}
    set sram_of {}
    foreach sram $late {
      set pins_of_net {}
      foreach pin [sram_capture_clocks $sram] {
        dict lappend pins_of_net [get_full_name [get_nets -of_objects $pin]] $pin
      }
      dict for {net pins} $pins_of_net {
        set buffer [insert_delay_before $pins sg13g2_buf_2 capture_delay capture_clock]
        lappend inserted $buffer [lmap pin $pins { get_full_name $pin }]
        dict set sram_of [get_full_name $buffer] $sram
      }
    }
    set removed [settle_delay_buffers $inserted $latest $parasitics]
    incr delayed [expr {[llength $inserted] / 2 - [llength $removed]}]
    foreach buffer $removed {
      lappend given_up [dict get $sram_of $buffer]
    }
  }
  puts "SRAM clocks: $delayed capture buffers inserted, [llength [lsort -unique $given_up]] SRAMs left with a smaller lead"
  return $delayed
}

# Clock arrival at every register of clk, midway between early and late at the slow corner,
# clock gates and SRAMs aside: {pin arrival ...}
proc register_clock_arrivals {} {
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {![get_property $pin is_register_clock]} continue
    if {[string match *lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set clocks [get_property $pin clocks]
    if {![llength $clocks] || [get_full_name [lindex $clocks 0]] ne "clk"} continue
    lappend arrivals $pin [mid_arrival $pin]
  }
  return $arrivals
}

# Nets of the clk tree below a net, through buffers and clock gates: {net {child ...} ...} and the
# register clock pins that each net drives: {net {pin ...} ...}
proc clock_tree_nets {} {
  set children {}
  set sinks {}
  set block [ord::get_db_block]
  set front [list [[$block findBTerm clk] getNet]]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    dict set children [$net getName] {}
    dict set sinks [$net getName] {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || ([string match *lgcp* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            dict lappend children [$net getName] [[$output getNet] getName]
            lappend front [$output getNet]
          }
        }
      } elseif {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
        dict lappend sinks [$net getName] "[$inst getName]/CLK"
      }
    }
  }
  return [list $children $sinks]
}

# The tree balances branches behind clock gates coarsely, and a branch can come out early as a
# whole, which would set the low end of the skew. A buffer goes after the driver of each highest
# net whose registers all arrive more than spread ahead of the latest one, so one buffer delays a
# whole early branch, and behind a clock gate it switches only while the gate is open. Early
# registers left on shared leaf nets then get a buffer before their own pins. A buffer that makes
# its registers later than the latest one is taken out again.
proc delay_early_branches {spread parasitics} {
  set arrival_of {}
  dict for {pin arrival} [register_clock_arrivals] {
    dict set arrival_of [get_full_name $pin] $arrival
  }
  set latest [tcl::mathfunc::max {*}[dict values $arrival_of]]
  lassign [clock_tree_nets] children sinks

  # Registers below each net, leaves first
  set order {}
  set front [list [[[[ord::get_db_block] findBTerm clk] getNet] getName]]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    lappend order $net
    lappend front {*}[dict get $children $net]
  }
  set registers_below {}
  foreach net [lreverse $order] {
    set pins [lmap pin [dict get $sinks $net] { expr {[dict exists $arrival_of $pin] ? $pin : [continue]} }]
    foreach child [dict get $children $net] {
      lappend pins {*}[dict get $registers_below $child]
    }
    dict set registers_below $net $pins
  }

  # Highest nets whose registers are all early
  set early {}
  set front [list [lindex $order 0]]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    set pins [dict get $registers_below $net]
    if {![llength $pins]} continue
    if {[tcl::mathfunc::max {*}[lmap pin $pins { dict get $arrival_of $pin }]] < $latest - $spread} {
      lappend early $net
    } else {
      lappend front {*}[dict get $children $net]
    }
  }

  set inserted {}
  foreach net $early {
    lappend inserted [insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $net] \
      -buffer_name early_delay -net_name early_clock] [dict get $registers_below $net]
  }
  set removed [settle_delay_buffers $inserted $latest $parasitics]
  set branch_kept [expr {[llength $inserted] / 2 - [llength $removed]}]

  # Early registers on leaf nets that they share with others get a buffer before their own pins
  set pins_of_net {}
  dict for {pin arrival} [register_clock_arrivals] {
    if {$arrival < $latest - $spread} {
      dict lappend pins_of_net [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  set inserted {}
  dict for {net pins} $pins_of_net {
    lappend inserted [insert_delay_before $pins sg13g2_buf_4 early_delay early_clock] \
      [lmap pin $pins { get_full_name $pin }]
  }
  set leaf_removed [settle_delay_buffers $inserted $latest $parasitics]
  set leaf_kept [expr {[llength $inserted] / 2 - [llength $leaf_removed]}]
  lappend removed {*}$leaf_removed
  set kept "$branch_kept on branches and $leaf_kept on leaf nets"
  set after [dict values [register_clock_arrivals]]
  puts [format "register clocks: %s for registers more than %.2f ns ahead of the latest one,\
    %d taken out again, spread %.3f ns before and %.3f ns after" $kept $spread [llength $removed] \
    [expr {$latest - [tcl::mathfunc::min {*}[dict values $arrival_of]]}] \
    [expr {[tcl::mathfunc::max {*}$after] - [tcl::mathfunc::min {*}$after]}]]
  return [expr {$branch_kept + $leaf_kept}]
}

# Each SRAM clock pin gets a leaf buffer of its own, so taking that buffer out clocks the SRAM one
# stage ahead of its capture flops, which share the level below
proc lead_sram_clocks {} {
  set leaves {}
  foreach sram [sram_names] {
    set net [get_nets -of_objects [get_pins $sram/A_CLK]]
    set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [get_property $driver ref_name]]} {
      lappend leaves $driver
    }
  }
  if {[llength $leaves]} {
    remove_buffers {*}$leaves
  }
  puts "SRAM clocks: [llength $leaves] of [llength [sram_names]] SRAMs moved one level up the tree"
  return [llength $leaves]
}

# Clock nets from a clock pin up to the clk port: {net gated ...}, gated where a clock gate stands
# between the net and the port
proc clock_path_nets {net} {
  set nets {}
  while {$net ne "NULL"} {
    lappend nets $net
    if {[llength [$net getBTerms]]} break
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set net [[$cell findITerm A] getNet]
    } elseif {[string match *lgcp* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } else {
      error "clock net [$net getName] is driven by [$cell getName] ($master)"
    }
  }
  set flags {}
  set below_gate 0
  foreach net [lreverse $nets] {
    set driver [lindex [lmap candidate [$net getITerms] { expr {[$candidate isOutputSignal] ? $candidate : [continue]} }] 0]
    if {$driver ne "" && [string match *lgcp* [[[$driver getInst] getMaster] getName]]} {
      set below_gate 1
    }
    lappend flags $below_gate
  }
  set gated {}
  foreach net $nets flag [lreverse $flags] {
    lappend gated $net $flag
  }
  return $gated
}

# Each SRAM's clock pin moves from its own leaf to the lowest net of the tree that also leads to
# all its capture flops and is not behind a clock gate, or the next net up that has room under the
# kit's fanout limit of 8. The SRAM then parts from its capture flops where their clock gate
# branches off, and leads them by the gate and the levels below it. A leaf buffer that is left
# without loads goes.
proc part_sram_clocks {} {
  set block [ord::get_db_block]
  set moved 0
  foreach sram [sram_names] {
    set chains {}
    foreach pin [sram_capture_clocks $sram] {
      lappend chains [clock_path_nets [[sta::sta_to_db_pin $pin] getNet]]
    }
    set common {}
    foreach {net gated} [lindex $chains 0] {
      set shared 1
      foreach chain [lrange $chains 1 end] {
        if {[lsearch -exact [dict keys $chain] $net] < 0} {
          set shared 0
          break
        }
      }
      if {$shared && !$gated} {
        lappend common $net
      }
    }
    set clock_iterm [[$block findInst $sram] findITerm A_CLK]
    set old_net [$clock_iterm getNet]
    set target ""
    foreach net $common {
      set loads [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]
      if {$net eq $old_net || $loads < 8} {
        set target $net
        break
      }
    }
    if {$target eq ""} {
      error "SRAM $sram: no net of the tree with room leads to all its capture flops"
    }
    if {$target eq $old_net} continue
    $clock_iterm disconnect
    $clock_iterm connect $target
    incr moved

    # A leaf buffer without loads goes, with its net
    set net $old_net
    while {![llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]] &&
           ![llength [$net getBTerms]]} {
      set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
      if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
      set buffer [$driver getInst]
      set input_net [[$buffer findITerm A] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      set net $input_net
    }
  }
  puts "SRAM clocks: $moved of [llength [sram_names]] SRAMs moved to the net where they part from their capture flops"
  return $moved
}

# One cell before an SRAM's clock pin, beside the pin, dont_touch
proc sram_clock_cell {sram cell} {
  set box [[[[ord::get_db_block] findInst $sram] findITerm A_CLK] getBBox]
  set_dont_touch [insert_buffer -buffer_cell $cell -load_pins [get_pins $sram/A_CLK] \
    -location [list [um [$box xMin]] [um [$box yMin]]] -buffer_name sram_clock_delay -net_name sram_clock]
}

# A buffer and then delay cells before each parted SRAM's clock pin, beside the pin, until it leads
# its first capture flop by no more than lead. Parted high in the tree, an SRAM leads by up to 1.7 ns, which its
# address and data inputs lose from their own paths, and the SRAMs that share those inputs then
# differ so much that hold repair pads the shared nets. Each round measures again with wires
# estimated as parasitics says, and the cells stay dont_touch.
proc trim_sram_leads {lead parasitics} {
  set inserted 0

  # First a buffer of its own beside each SRAM's clock pin, so that the pin never hangs on a long
  # branch net of the tree
  foreach sram [sram_names] {
    sram_clock_cell $sram sg13g2_buf_4
    incr inserted
  }
  for {set round 0} {$round < 8} {incr round} {
    estimate_parasitics $parasitics
    set long {}
    foreach sram [sram_names] {
      set excess [expr {[sram_clock_margin $sram] - $lead}]
      if {$excess > 0.3} {
        lappend long $sram sg13g2_dlygate4sd1_1
      } elseif {$excess > 0.1} {
        lappend long $sram sg13g2_buf_2
      }
    }
    if {![llength $long]} break
    foreach {sram cell} $long {
      sram_clock_cell $sram $cell
      incr inserted
    }
  }
  estimate_parasitics $parasitics
  set leads [lmap sram [sram_names] { format %.3f [sram_clock_margin $sram] }]
  puts "SRAM clocks: $inserted buffers and delay cells before SRAM clock pins, leads now $leads ns"
  return $inserted
}

# A read path has about 1 ns for wire and skew, so an SRAM clocked after its capture flops eats into it
proc report_sram_clocks {file} {
  set late_srams 0
  set channel [open $file w]
  puts $channel [format "%-40s %8s %8s %8s %8s" sram clock first_capture last_capture margin]
  foreach sram [sram_names] {
    set captures [lmap pin [sram_capture_clocks $sram] { mid_arrival $pin }]
    set arrival [mid_arrival [get_pins $sram/A_CLK]]
    set first [tcl::mathfunc::min {*}$captures]
    set margin [expr {$first - $arrival}]
    if {$margin < 0} {
      incr late_srams
    }
    puts $channel [format "%-40s %8.3f %8.3f %8.3f %8.3f" $sram $arrival $first \
      [tcl::mathfunc::max {*}$captures] $margin]
  }
  close $channel
  puts "SRAM clocks: $late_srams SRAMs are clocked after their first capture flop, see $file"
  return $late_srams
}

# Steps add buffers, clock buffers and rebuilt logic outside every group, and legalizing would then
# push them out of the region unit's box, taking its nets with them. A new cell joins the region when
# at least three quarters of the cells on its nets are members, which pulls in buffer chains and the
# tree's leaves. Run before each detailed placement.
proc adopt_region_cells {} {
  set block [ord::get_db_block]
  set group [$block findGroup region_unit]
  if {$group eq "NULL"} {
    return
  }
  set added 0
  while {1} {
    set joined {}
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
      set members 0
      set others 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        incr others [llength [$net getBTerms]]
        foreach neighbor [$net getITerms] {
          set other [$neighbor getInst]
          if {$other eq $inst} continue
          if {[$other getGroup] eq $group} {
            incr members
          } else {
            incr others
          }
        }
      }
      if {$members > 0 && $members >= 3 * $others} {
        lappend joined $inst
      }
    }
    if {![llength $joined]} break
    foreach inst $joined {
      $group addInst $inst
    }
    incr added [llength $joined]
  }
  puts "region unit: $added new cells joined the region"
}

# The region unit's group taken off and put back: returns {box members} and takes them again
proc close_region_group {} {
  set block [ord::get_db_block]
  set region [$block findRegion region_unit]
  if {$region eq "NULL"} {
    error "no region_unit placement region to open"
  }
  set box [lindex [$region getBoundaries] 0]
  set members [[$block findGroup region_unit] getInsts]
  set saved [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [lmap inst $members { $inst getName }]]
  odb::dbGroup_destroy [$block findGroup region_unit]
  odb::dbRegion_destroy $region
  return $saved
}

proc open_region_group {saved} {
  set block [ord::get_db_block]
  lassign $saved box names
  set region [odb::dbRegion_create $block region_unit]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region region_unit]
  foreach name $names {
    $group addInst [$block findInst $name]
  }
  set inside 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
    set cell_box [$inst getBBox]
    if {[$cell_box xMin] >= [lindex $box 0] && [$cell_box xMax] <= [lindex $box 2] &&
        [$cell_box yMin] >= [lindex $box 1] && [$cell_box yMax] <= [lindex $box 3] &&
        [string match clkbuf_* [$inst getName]]} {
      $group addInst $inst
      incr inside
    }
  }
  puts "region unit: group put back with [llength $names] cells, and $inside tree buffers inside its box joined it"
}

# Input ports, clocks aside, whose net has any load but a single buffer get one buffer before all
# their loads again, beside the pin. The port's net then stays dont_touch, because the next repair
# would otherwise take the buffer out again.
proc restore_port_buffers {} {
  set restored {}
  foreach port [all_inputs -no_clocks] {
    set net [get_nets -quiet -of_objects $port]
    if {![llength $net]} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [get_property [get_cells -of_objects $loads] ref_name]]} continue
    if {![llength $loads]} continue
    set box [[sta::sta_to_db_port $port] getBBox]
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net -location [list [um [$box xMin]] [um [$box yMin]]] \
      -buffer_name port_buffer -net_name port_buffered
    set_dont_touch $net
    lappend restored [get_full_name $port]
  }
  puts "port buffers: [llength $restored] restored ([join $restored {, }])"
}

# Marks or frees every tie cell's net for the repairs. The spare pools' tie nets stay dont_touch.
proc keep_tie_nets {{keep 1}} {
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]] || [string match spare_pool* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        $net setDoNotTouch $keep
        incr kept
      }
    }
  }
  puts "tie nets marked $keep: $kept"
}

# Place of a pin, from its cell's box
proc pin_location {pin} {
  set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Groups of at most size items {pin x y}, halved along the longer side so that the groups stay compact
# and come out nearly full
proc split_by_location {items size} {
  set count [llength $items]
  if {$count <= $size} {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $items]
  set groups [expr {($count + $size - 1) / $size}]
  set first [expr {round(double($count) * (($groups + 1) / 2) / $groups)}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$first - 1}]] $size] \
    [split_by_location [lrange $sorted $first end] $size]]
}

# Buffer tree of a control net (a reset or a test control), built by location. The loads are split
# into groups of eight, the kit's fanout limit, each group gets a buffer at its centre, and the
# buffers are grouped again until one buffer drives them all, the largest, at the centre of the
# loads. A root buffer beside the driver then drives that one. The tree is sized here and marked dont_touch, because repair alone strings these
# nets into chains along the die, whose delay moves with every placement.
proc build_control_tree {net label} {
  set fanout 8
  set cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set root_cell sg13g2_buf_16
  lassign [buffers_behind $net] buffers pins
  if {[llength $buffers]} {
    remove_buffers {*}$buffers
  }
  set loads [lmap pin $pins { list $pin {*}[pin_location $pin] }]
  set sinks [llength $loads]
  if {!$sinks} {
    error "control tree $label: [get_full_name $net] has no loads"
  }
  set tree {}
  set level 0
  while {1} {
    set groups [split_by_location $loads $fanout]
    set cell [lindex $cells [expr {[llength $groups] == 1 ? [llength $cells] - 1 : min($level, [llength $cells] - 1)}]]
    set loads {}
    foreach group $groups {
      set count [llength $group]
      set x [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / $count}]
      set y [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / $count}]
      set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap item $group { lindex $item 0 }] \
        -location [list $x $y] -buffer_name ${label}_tree -net_name ${label}_tree]
      lappend loads [list [get_pins -of_objects $buffer -filter "direction == input"] $x $y]
      lappend tree $buffer
    }
    incr level
    if {[llength $groups] == 1} break
  }

  # Root buffer beside the driver, a port or a cell
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver]} {
    set place [pin_location $driver]
  } else {
    set box [[sta::sta_to_db_port [get_ports -of_objects $net]] getBBox]
    set place [list [um [$box xMin]] [um [$box yMin]]]
  }
  lappend tree [insert_buffer -buffer_cell $root_cell -net $net -location $place \
    -buffer_name ${label}_root -net_name ${label}_root]
  incr level

  foreach buffer $tree {
    set_dont_touch $buffer
    set_dont_touch [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
  }
  puts "control tree $label: $sinks loads, [llength $buffers] repair buffers replaced by [llength $tree] in $level levels"
}

# Buffers that repair put on a net, and the load pins behind them
proc buffers_behind {net} {
  set buffers {}
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach current $nets {
      foreach pin [get_pins -of_objects $current -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[string match sg13g2_buf_* [get_property [get_lib_cells -of_objects $cell] name]]} {
          lappend buffers $cell
          lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        } else {
          lappend loads $pin
        }
      }
    }
    set nets $next
  }
  return [list $buffers $loads]
}

# Root net of a reset: the widest net driven by a cell that the synchronizer's last stage feeds,
# which is its test-mode selector (the stage may also feed a scan data pin)
proc reset_root_net {synchronizer} {
  set stage [get_cells -quiet "${synchronizer}.second_stage*"]
  if {[llength $stage] != 1} {
    error "no single last stage found for the synchronizer $synchronizer"
  }
  set stage_net [get_nets -of_objects [get_pins -of_objects $stage -filter "direction == output"]]
  set root ""
  set widest 0
  foreach pin [lindex [buffers_behind $stage_net] 1] {
    set cell [get_cells -of_objects $pin]
    foreach net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]] {
      set loads [llength [lindex [buffers_behind $net] 1]]
      if {$loads > $widest} {
        set root $net
        set widest $loads
      }
    }
  }
  if {$widest <= 8} {
    error "no reset net behind the synchronizer $synchronizer drives more than 8 loads"
  }
  return $root
}

# The resets' and test controls' root nets
proc control_nets {} {
  return [list core_reset [reset_root_net core_reset] axi_reset [reset_root_net axi_reset] \
    scan_en [get_nets -of_objects [get_ports scan_en]] test_mode [get_nets -of_objects [get_ports test_mode]]]
}

