# Region lock in metal only, on a routed release 1.1 database
source [file join [file dirname [info script]] lib.tcl]

set start_odb $::env(ECO_START)
set plan_file $::env(LOCK_PLAN)
set period [expr {[info exists ::env(CLK_PERIOD)] ? $::env(CLK_PERIOD) : "7.142"}]

# Master, place, orientation and status of every cell, fill and decap included
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $states
}

proc net_of {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "lock eco: no cell $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "lock eco: $inst_name has no pin $pin"
  }
  return [$iterm getNet]
}

# Wire of a net by layer in microns, from its routed segments
proc wire_by_layer {net} {
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} continue
    set layer [[$shape getTechLayer] getName]
    set length [expr {max([$shape getDX], [$shape getDY]) - min([$shape getDX], [$shape getDY])}]
    if {![dict exists $lengths $layer]} {
      dict set lengths $layer 0.0
    }
    dict set lengths $layer [expr {[dict get $lengths $layer] + [um $length]}]
  }
  return $lengths
}

# The router moves wires of other nets to make way, whatever their status, so every net that
# the ECO does not touch is held: its wire is set aside and its shapes stand in as special
# wires, which the router routes around and never moves. Returns what release_nets needs.
proc hold_nets {touched} {
  set held {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_detach $wire
    $net setSpecial
    dict set held [$net getName] [list $net $wire $special]
  }
  return $held
}

# Held nets with a shape within margin of a box {x1 y1 x2 y2} in microns
proc held_near {held box margin} {
  lassign [lmap value $box { dbu $value }] x1 y1 x2 y2
  set margin [dbu $margin]
  set near {}
  dict for {name item} $held {
    foreach shape [[lindex $item 2] getWires] {
      if {[$shape xMax] >= $x1 - $margin && [$shape xMin] <= $x2 + $margin &&
          [$shape yMax] >= $y1 - $margin && [$shape yMin] <= $y2 + $margin} {
        lappend near $name
        break
      }
    }
  }
  return $near
}

# A held net with wire or vias above Metal3
proc on_upper_metal {item} {
  foreach box [[lindex $item 2] getWires] {
    set layer [expr {[$box isVia] ? [[[$box getTechVia] getTopLayer] getName] : [[$box getTechLayer] getName]}]
    if {$layer in {Metal4 Metal5 Via3 Via4}} {
      return 1
    }
  }
  return 0
}

proc release_nets {held} {
  dict for {name item} $held {
    lassign $item net wire special
    odb::dbSWire_destroy $special
    $net clearSpecial
    $wire attach $net
  }
}

# Start
load_stage $start_odb 1 {slow fast} steps
set block [ord::get_db_block]
set start [cell_states]
extract_corners $build_dir/start_nominal.spef $build_dir/start
set start_setup [worst_slack -max -corner slow]
set start_hold [worst_slack -min -corner fast]

# The release database has one Metal1 loop, which sign-off accepts. The ECO may leave only
# the faults that were there.
proc wiring_faults {} {
  with_output_to_variable text { check_wiring -verbose }
  return [lsort [regexp -all -inline -line {^(?:Loop|Open|Dead end|Ring|Joint).*$} $text]]
}
set start_wiring [wiring_faults]
puts "lock eco: wiring faults of the start: [join $start_wiring {, }]"

# Plan
# Each line: region, spare cell, its two distances, then pin=net pairs. enable and lock are
# nets of the start, enable_n and gated are new.
set plan {}
set channel [open $plan_file]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*(#|$)} $line]} continue
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] < 6} {
    error "$plan_file: cannot read '$line'"
  }
  lassign $words region spare
  set pins [lmap pair [lrange $words 4 end] { split $pair = }]
  lappend plan [list $region $spare $pins]
}
close $channel
set regions [lsort -integer -unique [lmap step $plan { lindex $step 0 }]]
puts "lock eco: [llength $plan] spare cells for [llength $regions] regions from $plan_file"

# Nets of each region, found before any pin moves
set nets {}
foreach region $regions {
  set gate "region_unit.g_region\[$region\].u_gate.u_cell"
  set flop "region_unit.g_region\[$region\].attributes\[3\]\$_DFFE_PP0P_"
  dict set nets $region gate $gate
  dict set nets $region enable [net_of $gate GATE]
  dict set nets $region lock [net_of $flop Q]
}

# Nets that the ECO touches: each region's enable and lock bit, the new nets, and the tie
# nets of the spare pins that move
set touched {}
foreach region $regions {
  foreach role {enable lock} {
    set net [dict get $nets $region $role]
    dict set touched [$net getName] $net
  }
}
foreach step $plan {
  lassign $step region spare pins
  foreach pair $pins {
    set net [net_of $spare [lindex $pair 0]]
    if {$net ne "NULL"} {
      dict set touched [$net getName] $net
    }
  }
}
set held [hold_nets $touched]
puts "lock eco: [dict size $held] other nets held as special wires"

# Edits
# The spares, their tie nets and the clock gates are dont_touch, which also bars new pins,
# so each is freed for its edit and kept again after it
global_route -start_incremental
set taken {}
set shortened {}
foreach region $regions {
  foreach role {enable_n gated} {
    set name "region_lock_${role}_$region"
    if {[$block findNet $name] ne "NULL"} {
      error "lock eco: net $name exists already"
    }
  }
}
foreach step $plan {
  lassign $step region spare pins
  if {![string match spare_pool* $spare]} {
    error "lock eco: $spare is not a spare cell"
  }
  set inst [$block findInst $spare]
  if {$inst eq "NULL"} {
    error "lock eco: no spare $spare"
  }
  lappend taken $inst
  $inst setDoNotTouch 0
  foreach pair $pins {
    lassign $pair pin role
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "lock eco: $spare has no pin $pin"
    }
    if {$role in {enable_n gated}} {
      set net [$block findNet "region_lock_${role}_$region"]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "region_lock_${role}_$region"]
        $net setSigType SIGNAL
      }
    } elseif {$role in {enable lock}} {
      set net [dict get $nets $region $role]
    } else {
      error "lock eco: unknown net $role for $spare"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      if {[$iterm isOutputSignal]} {
        error "lock eco: output $spare/$pin is on [$old getName], not open"
      }
      $old setDoNotTouch 0
      $iterm disconnect
      dict set touched [$old getName] $old
      dict set shortened [$old getName] $old
    }
    $iterm connect $net
    dict set touched [$net getName] $net
  }
}

# Each clock gate takes its enable from the new gated net
foreach region $regions {
  set gate_inst [$block findInst [dict get $nets $region gate]]
  set gated [$block findNet "region_lock_gated_$region"]
  if {$gated eq "NULL"} {
    error "lock eco: the plan drives no gated enable for region $region"
  }
  set gate_kept [$gate_inst isDoNotTouch]
  $gate_inst setDoNotTouch 0
  set iterm [$gate_inst findITerm GATE]
  dict set shortened [[$iterm getNet] getName] [$iterm getNet]
  $iterm disconnect
  $iterm connect $gated
  $gate_inst setDoNotTouch $gate_kept
}

# Routes of the touched nets
# A net that lost a pin loses its wires. The lock bits only gain a pin, so they keep theirs
# and get a branch.
dict for {name net} $shortened {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "lock eco: [dict size $touched] nets to route, [dict size $shortened] of them from scratch,\
  [llength $taken] spare cells taken"

# New routes stay on the lowest three metals, so that fewer masks change. A lock bit that keeps
# a wire above them may keep using that layer, since a net with wire above its range is
# routed anew.
dict for {name net} $touched {
  set top Metal3
  dict for {layer length} [wire_by_layer $net] {
    if {[regexp {^Metal(\d)$} $layer -> level] && $level > [string index $top end]} {
      set top $layer
    }
  }
  set_net_routing -layers Metal1-$top [get_nets $name]
}
global_route -end_incremental

# No cell may be added, so antennas are mended by bridges to a higher layer, never by diodes.
# Where the route leaves a violation, the held nets in it or beside it are freed to make way
# and the route runs again. Clock nets stay held, so that the tree keeps its wires.
set round 1
while {1} {
  detailed_route -bridge_antennas -output_drc $build_dir/reports/drt_$round.rpt -verbose 1
  if {![file size $build_dir/reports/drt_$round.rpt]} break
  set channel [open $build_dir/reports/drt_$round.rpt]
  set text [read $channel]
  close $channel
  set names [lmap name [regexp -all -inline {net:\S+} $text] { string range $name 4 end }]
  foreach {line x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
    lappend names {*}[held_near $held [list $x1 $y1 $x2 $y2] 1.0]
  }
  # Nets on Metal1 to Metal3 alone go first, so that the upper masks stay as they were
  set candidates {}
  foreach name [lsort -unique $names] {
    if {[dict exists $held $name] && [[lindex [dict get $held $name] 0] getSigType] ne "CLOCK"} {
      dict set candidates $name [dict get $held $name]
    }
  }
  set blocking [dict filter $candidates script {name item} { expr {![on_upper_metal $item]} }]
  if {![dict size $blocking]} {
    set blocking $candidates
  }
  foreach name [dict keys $blocking] {
    dict unset held $name
  }
  if {![dict size $blocking] || $round == 4} {
    error "lock eco: detailed route left violations, see $build_dir/reports/drt_$round.rpt"
  }
  release_nets $blocking
  puts "lock eco: route $round left violations, [join [dict keys $blocking] {, }] freed to make way"
  incr round
}
release_nets $held
detailed_route -check_only -output_drc $build_dir/reports/drc.rpt
if {[file size $build_dir/reports/drc.rpt]} {
  error "lock eco: violations with the held nets back, see $build_dir/reports/drc.rpt"
}
set faults [check_antennas -report_file $build_dir/reports/antenna.rpt]
if {$faults} {
  error "lock eco: $faults antenna faults left"
}
set new_faults [lmap fault [wiring_faults] { expr {$fault in $start_wiring ? [continue] : $fault} }]
if {[llength $new_faults]} {
  error "lock eco: new wiring faults: [join $new_faults {, }]"
}
foreach inst $taken {
  $inst setDoNotTouch 1
}
dict for {name net} $touched {
  if {[string match spare_pool* $name]} {
    $net setDoNotTouch 1
  }
}

# Base layers
# Every cell keeps its master, place, orientation and status, fill and decap included
set end [cell_states]
set changed {}
dict for {name state} $start {
  if {![dict exists $end $name]} {
    lappend changed "removed $name"
  } elseif {[dict get $end $name] ne $state} {
    lappend changed "changed $name: $state -> [dict get $end $name]"
  }
}
dict for {name state} $end {
  if {![dict exists $start $name]} {
    lappend changed "added $name"
  }
}
if {[llength $changed]} {
  error "lock eco: [llength $changed] cells differ from the start, first [lindex $changed 0]"
}
puts "lock eco: all [dict size $end] cells as in the start"

# Timing and the touched nets
extract_corners $build_dir/end_nominal.spef $build_dir/end
set end_setup [worst_slack -max -corner slow]
set end_hold [worst_slack -min -corner fast]
set channel [open $build_dir/reports/lock_nets.txt w]
puts $channel "start       $start_odb"
puts $channel "period      $period ns"
puts $channel [format "setup WNS   %.3f -> %.3f ns (slow)" $start_setup $end_setup]
puts $channel [format "hold WNS    %.3f -> %.3f ns (fast)" $start_hold $end_hold]
puts $channel ""
puts $channel [format "%-40s %-44s %9s %9s  %s" net driver length_um slack_ns layers]
foreach name [lsort -dictionary [dict keys $touched]] {
  set net [dict get $touched $name]
  set driver -
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  set layers [wire_by_layer $net]
  set length 0.0
  dict for {layer value} $layers {
    set length [expr {$length + $value}]
  }
  set slack -
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    if {[get_property $pin direction] ne "input"} continue
    set value [get_property $pin slack_max]
    if {$slack eq "-" || $value < $slack} {
      set slack $value
    }
  }
  puts $channel [format "%-40s %-44s %9.1f %9s  %s" $name $driver $length \
    [expr {[string is double -strict $slack] ? [format %.3f $slack] : $slack}] \
    [join [dict map {layer value} $layers { format %.1f $value }] " "]]
}
close $channel
puts [format "lock eco: setup WNS %.3f -> %.3f ns, hold WNS %.3f -> %.3f ns" $start_setup $end_setup \
  $start_hold $end_hold]

write_db $build_dir/$design.odb
write_def $build_dir/$design.def
