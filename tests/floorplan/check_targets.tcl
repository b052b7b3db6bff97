# Holds a database to the floorplan and scan targets and to the layout settings it was built from
# Environment: CHECK_DB, LAYOUT_SETTINGS, CHECK_STAGE (floorplan: outline and utilization; placed: all but utilization)

source [file join [file dirname [info script]] views.tcl]
read_views
source $::env(LAYOUT_SETTINGS)

proc um {dbu} { return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}] }
proc dbu {um} { return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}] }
proc area_of {master} { return [expr {[um [$master getWidth]] * [um [$master getHeight]]}] }

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_lx [um [$die xMin]]
set die_ly [um [$die yMin]]
set die_ux [um [$die xMax]]
set die_uy [um [$die yMax]]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]

# Outline: the settings' aspect to within one row
set row_height 0.0
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite CoreSite]
  if {$site ne "NULL"} {
    set row_height [um [$site getHeight]]
  }
}
set die_width [expr {$die_ux - $die_lx}]
set die_height [expr {$die_uy - $die_ly}]
set aspect [expr {$die_width / $die_height}]
if {![info exists outline_aspect]} {
  fail "$::env(LAYOUT_SETTINGS) gives no outline_aspect"
} elseif {$row_height == 0.0} {
  fail "no CoreSite in the libraries, so no row height"
} elseif {abs($die_height - $die_width / $outline_aspect) <= $row_height} {
  pass [format "outline %.1f x %.1f um, aspect %.3f, within one row of %g:1" $die_width $die_height $aspect $outline_aspect]
} else {
  fail [format "outline %.1f x %.1f um, aspect %.3f: its height is %.1f um off %g:1, more than one row (%.2f um)" \
    $die_width $die_height $aspect [expr {$die_height - $die_width / $outline_aspect}] $outline_aspect $row_height]
}

# Starting utilization, from the floorplan before any repair
if {$::env(CHECK_STAGE) eq "floorplan"} {
  set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
  set used 0.0
  foreach inst [$block getInsts] {
    set used [expr {$used + [area_of [$inst getMaster]]}]
  }
  set utilization [expr {$used / $core_area}]
  if {abs($utilization - 0.53) <= 0.01} {
    pass [format "starting utilization %.3f" $utilization]
  } else {
    fail [format "starting utilization %.3f, target 0.53" $utilization]
  }
  if {$failures} {
    puts "FLOORPLAN CHECK FAILED: $failures"
    exit 1
  }
  puts "FLOORPLAN CHECK PASSED"
  exit 0
}

# SRAMs by role: the first role of the settings whose master and name pattern an SRAM matches,
# numbered by the way number in its name
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set roles {}
foreach {kind master pattern count} $sram_roles {
  for {set way 0} {$way < $count} {incr way} {
    lappend roles $kind$way
  }
}
foreach inst $macros {
  set name [$inst getName]
  if {![regexp {(\d+)} $name -> way]} {
    fail "$name: no way number in its name"
    continue
  }
  set role {}
  foreach {kind master pattern count} $sram_roles {
    if {[[$inst getMaster] getName] eq $master && [string match -nocase $pattern $name]} {
      set role $kind$way
      break
    }
  }
  if {$role eq ""} {
    fail "$name ([[$inst getMaster] getName]) takes no role of the settings"
    continue
  }
  if {[info exists sram($role)]} {
    fail "$name and [$sram($role) getName] both take the role $role"
  }
  set sram($role) $inst
}
if {[llength $macros] == [llength $roles] && [lsort [array names sram]] eq [lsort $roles]} {
  pass "[llength $macros] SRAMs placed, one in each role"
} else {
  fail "[llength $macros] SRAMs in the roles [lsort [array names sram]], expected one in each of $roles"
}

# SRAM sides in microns
proc sram_west {role} { return [um [[$::sram($role) getBBox] xMin]] }
proc sram_east {role} { return [um [[$::sram($role) getBBox] xMax]] }
proc sram_south {role} { return [um [[$::sram($role) getBBox] yMin]] }
proc sram_north {role} { return [um [[$::sram($role) getBBox] yMax]] }

# Neighbours in a pack stand apart by the channel, to within the site grid
proc check_channels {pack} {
  global macro_channel
  foreach west_role [lrange $pack 0 end-1] east_role [lrange $pack 1 end] {
    set channel [expr {[sram_west $east_role] - [sram_east $west_role]}]
    if {abs($channel - $macro_channel) > 0.48} {
      fail [format "%s and %s stand %.2f um apart, the channel is %.2f um" $west_role $east_role $channel $macro_channel]
    }
  }
}

# Macro rows from the settings: each SRAM at its row's height and orientation, fixed, and packed
# from the west side, about the middle and from the east side
set start $failures
set row_of {}
foreach row $macro_rows {
  lassign $row edge offset orient west_pack middle_pack east_pack
  set packed 1
  foreach role [concat $west_pack $middle_pack $east_pack] {
    if {[dict exists $row_of $role]} {
      fail "$role stands in two macro rows"
    }
    dict set row_of $role $row
    if {![info exists sram($role)]} {
      fail "the macro row on the $edge edge at $offset um names $role, which no SRAM takes"
      set packed 0
      continue
    }
    switch $edge {
      north { set side_y [sram_north $role]; set want_y [expr {$core_uy - $offset}] }
      south { set side_y [sram_south $role]; set want_y [expr {$core_ly + $offset}] }
      default { fail "macro row edge $edge is neither north nor south"; continue }
    }
    if {abs($side_y - $want_y) > 0.01} {
      fail [format "%s has its %s side at y %.2f um, its row puts it at %.2f um" $role $edge $side_y $want_y]
    }
    if {[$sram($role) getOrient] ne $orient} {
      fail "$role is placed [$sram($role) getOrient], its row turns it $orient"
    }
    if {[$sram($role) getPlacementStatus] ni {LOCKED FIRM}} {
      fail "$role is [$sram($role) getPlacementStatus], not fixed"
    }
  }
  if {!$packed} continue
  if {[llength $west_pack] && abs([sram_west [lindex $west_pack 0]] - $core_lx) > 0.48} {
    fail [format "%s has its west side at x %.2f um, the core at %.2f um" [lindex $west_pack 0] [sram_west [lindex $west_pack 0]] $core_lx]
  }
  if {[llength $east_pack] && abs($core_ux - [sram_east [lindex $east_pack end]]) > 0.48} {
    fail [format "%s has its east side at x %.2f um, the core at %.2f um" [lindex $east_pack end] [sram_east [lindex $east_pack end]] $core_ux]
  }
  if {[llength $middle_pack]} {
    set centre [expr {([sram_west [lindex $middle_pack 0]] + [sram_east [lindex $middle_pack end]]) / 2.0}]
    if {abs($centre - ($core_lx + $core_ux) / 2.0) > 0.48} {
      fail [format "the pack %s is centred at x %.2f um, the core at %.2f um" $middle_pack $centre [expr {($core_lx + $core_ux) / 2.0}]]
    }
  }
  foreach pack [list $west_pack $middle_pack $east_pack] {
    check_channels $pack
  }
}
foreach role $roles {
  if {[info exists sram($role)] && ![dict exists $row_of $role]} {
    fail "$role is in no macro row"
  }
}
if {$failures == $start} {
  pass "[llength $macro_rows] macro rows as [file tail $::env(LAYOUT_SETTINGS)] gives them: edges, offsets, orientations and packs, every SRAM fixed"
}

# Way slices: each way's tag SRAM above its data SRAM at the same x, pins facing. A way of one
# SRAM has no slice.
set start $failures
set sliced [expr {[info exists sram(tag0)] ? {0 1 2 3} : {}}]
foreach way $sliced {
  if {![info exists sram(tag$way)] || ![info exists sram(data$way)]} {
    fail "way $way lacks its tag or data SRAM"
    continue
  }
  if {abs([sram_west tag$way] - [sram_west data$way]) > 0.01} {
    fail [format "tag%d stands at x %.2f um and data%d at %.2f um" $way [sram_west tag$way] $way [sram_west data$way]]
  }
  if {[$sram(tag$way) getOrient] ne "R0" || [$sram(data$way) getOrient] ne "MX" || [sram_south tag$way] < [sram_north data$way]} {
    fail "tag$way ([$sram(tag$way) getOrient]) does not face data$way ([$sram(data$way) getOrient]) from above"
  }
}
if {![llength $sliced]} {
  puts "n/a  way slices: each way is one SRAM"
} elseif {$failures == $start} {
  pass "way slices: each tag SRAM faces its data SRAM from above"
}

# Keep-outs: no standard cell within the side halo of a macro's side or the pin halo of its pin
# edge. Compared in database units, because a cell that abuts a halo must not count.
set side_keep [dbu $side_halo]
set pin_keep [dbu $pin_halo]
set intruders 0
foreach inst $macros {
  set box [$inst getBBox]
  set pin_edge_y [expr {[$inst getOrient] eq "R0" ? [$box yMin] : [$box yMax]}]
  set keep_lx [expr {[$box xMin] - $side_keep}]
  set keep_ux [expr {[$box xMax] + $side_keep}]
  set keep_ly [expr {min([$box yMin], $pin_edge_y - $pin_keep)}]
  set keep_uy [expr {max([$box yMax], $pin_edge_y + $pin_keep)}]
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock] || [[$cell getMaster] getType] eq "CORE_SPACER"} continue
    set cbox [$cell getBBox]
    if {[$cbox xMax] > $keep_lx && [$cbox xMin] < $keep_ux && [$cbox yMax] > $keep_ly && [$cbox yMin] < $keep_uy} {
      incr intruders
    }
  }
}
if {$intruders == 0} {
  pass "macro keep-outs clear: $side_halo um at the sides, $pin_halo um at the pin edges"
} else {
  fail "$intruders cells inside macro keep-outs"
}

# Pin sides
proc wanted_edge {port} {
  switch -glob $port {
    if_* - ls_* { return north }
    m_axi_* - fault_irq { return south }
    default { return west }
  }
}
proc pin_side {bterm} {
  global die_lx die_ly die_ux die_uy
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    if {abs([um [$box yMax]] - $die_uy) < 0.01} { return north }
    if {abs([um [$box yMin]] - $die_ly) < 0.01} { return south }
    if {abs([um [$box xMin]] - $die_lx) < 0.01} { return west }
    if {abs([um [$box xMax]] - $die_ux) < 0.01} { return east }
  }
  return none
}
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set want [wanted_edge $name]
  set side [pin_side $bterm]
  if {$side ne $want} {
    fail "port $name on the $side edge, expected $want"
    incr misplaced
  }
}
if {!$misplaced} {
  pass "every signal port on its edge"
}

# Port gaps: each edge's pins inside the span that the settings give it, by the floorplan's own
# reading of the settings
source [file join [file dirname [info script]] .. .. flow pin_regions.tcl]
foreach edge {north south west} {
  if {![dict exists $pin_regions $edge]} {
    fail "[file tail $::env(LAYOUT_SETTINGS)] gives no pin region for the $edge edge"
    continue
  }
  lassign [dict get $pin_regions $edge] from to inset
  lassign [edge_span $edge $from $to] span_low span_high
  set pin_low [expr {$span_low + $inset}]
  set pin_high [expr {$span_high - $inset}]
  set axis [expr {$edge eq "west" ? "y" : "x"}]
  set outside 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [wanted_edge [$bterm getName]] ne $edge} continue
    foreach pin [lrange [$bterm getBPins] 0 0] {
      set box [$pin getBBox]
      if {$edge eq "west"} {
        set position [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
      } else {
        set position [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
      }
      if {$position < $pin_low - 0.01 || $position > $pin_high + 0.01} {
        incr outside
      }
    }
  }
  set start $failures
  if {$outside} {
    fail [format "%d %s pins outside their span, %s from %.2f to %.2f um" $outside $edge $axis $pin_low $pin_high]
  }
  if {$edge eq "north"} {
    if {$pin_high - $pin_low < $north_gap_min} {
      fail [format "the north pin span is %.1f um wide, under the %.0f um that the core ports need" [expr {$pin_high - $pin_low}] $north_gap_min]
    }
    foreach role [lsort [array names sram]] {
      if {[sram_east $role] > $span_low && [sram_west $role] < $span_high && $core_uy - [sram_north $role] < 120.0} {
        fail [format "%s stands %.1f um below the core's north side, within 120 um, across the north port gap" $role [expr {$core_uy - [sram_north $role]}]]
      }
    }
  }
  if {$failures == $start && $edge eq "north"} {
    pass [format "north pins within x %.1f to %.1f um, %.1f um wide, no SRAM within 120 um of the core's north side across the gap" \
      $pin_low $pin_high [expr {$pin_high - $pin_low}]]
  } elseif {$failures == $start} {
    pass [format "%s pins within %s %.1f to %.1f um" $edge $axis $pin_low $pin_high]
  }
}

# Pin order: every bus from bit 0 up along its edge, the fetch port west of the load/store port
proc pin_position {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box yMin]) / 2}]
}
set buses {}
set port_x {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend buses $bus [list $bit [pin_position $bterm]]
  }
  if {[regexp {^(if|ls)_} $name -> prefix]} {
    dict lappend port_x $prefix [pin_position $bterm]
  }
}
set disordered 0
dict for {bus bits} $buses {
  set positions [lmap entry [lsort -integer -index 0 $bits] { lindex $entry 1 }]
  if {$positions ne [lsort -integer $positions]} {
    fail "bus $bus is not in bit order along its edge"
    incr disordered
  }
}
if {[tcl::mathfunc::max {*}[dict get $port_x if]] >= [tcl::mathfunc::min {*}[dict get $port_x ls]]} {
  fail "fetch and load/store port pins interleave"
  incr disordered
}
if {!$disordered} {
  pass "pin order: [dict size $buses] buses in bit order, fetch port west of load/store"
}

# Routing layers
set top_layer [[[$block getTech] findRoutingLayer [$block getMaxRoutingLayer]] getName]
if {$top_layer eq "Metal5"} {
  pass "signals routed up to Metal5"
} else {
  fail "signal layers end at $top_layer, expected Metal5"
}

# Scan chains: traced from each scan_in port through the scan data pins to its scan_out port
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}
# Source port of a clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return none }
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return none }
    set cell [$driver getInst]
    set next NULL
    foreach name {CLK A} {
      set candidate [$cell findITerm $name]
      if {$candidate ne "NULL"} {
        set next $candidate
        break
      }
    }
    if {$next eq "NULL"} { return none }
    set iterm $next
  }
  return none
}
# The next scan data pin or scan output behind a net, through the buffers and inverters that
# repair puts on a chain
proc next_on_chain {net} {
  set queue [list $net]
  set seen {}
  while {[llength $queue] && [dict size $seen] < 256} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { return [list NULL [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SCD"} { return [list $iterm ""] }
      set through [$iterm getInst]
      if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$through getMaster] getName]]} continue
      foreach output [$through getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [list NULL ""]
}
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  if {[string match spare_pool* [$inst getName]]} {
    incr spare_flops
  } else {
    incr scan_flops
  }
}
set chained_spares {}
set chained 0
set chain_count 0
set mixed 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  incr chain_count
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set clocks {}
  set length 0
  set end ""
  while {$net ne "NULL" && $length <= $scan_flops} {
    lassign [next_on_chain $net] next end
    if {$next eq "NULL"} break
    set flop [$next getInst]
    if {[string match spare_pool* [$flop getName]]} {
      lappend chained_spares [$flop getName]
    }
    incr length
    dict set clocks [clock_source [$flop findITerm CLK]] 1
    set net [[$flop findITerm Q] getNet]
  }
  if {$end ne "scan_out\[$chain\]"} {
    fail "chain $chain ends at '$end' after $length flops, not at scan_out\[$chain\]"
  }
  if {[dict size $clocks] != 1} {
    fail "chain $chain mixes clocks: [dict keys $clocks]"
    incr mixed
  }
  set clock [lindex [dict keys $clocks] 0]
  set want [expr {$chain == 7 ? "axi_clk" : "clk"}]
  if {$clock ne $want} {
    fail "chain $chain runs on $clock, expected $want"
  }
  incr chained $length
  puts [format "     chain %d: %d flops on %s" $chain $length $clock]
}
if {$chain_count == 8} {
  pass "8 scan chains"
} else {
  fail "$chain_count scan chains, expected 8"
}
if {$chained == $scan_flops && $scan_flops > 0 && ![llength $chained_spares]} {
  pass "all $scan_flops scan flops on a chain, $spare_flops spare flops on none"
} elseif {[llength $chained_spares]} {
  fail "spare flops on a chain: $chained_spares"
} else {
  fail "$chained of $scan_flops scan flops on a chain"
}
set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_df} [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {$plain} {
  fail "$plain flops without scan"
}

if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
