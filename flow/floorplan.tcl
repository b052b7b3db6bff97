source [file join [file dirname [info script]] lib.tcl]
load_stage $build_dir/1_setup.odb

set block [ord::get_db_block]

# Cell area as it will be after scan replacement
proc scan_twin_area {master} {
  set name [$master getName]
  if {[regexp {^sg13g2_(df.*)$} $name -> flop]} {
    set twin [[ord::get_db] findMaster sg13g2_s$flop]
    if {$twin ne "NULL"} {
      set master $twin
    }
  }
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  } else {
    set cell_area [expr {$cell_area + [scan_twin_area $master]}]
  }
}

# Outline from the layout settings. A netlist whose area no longer fits the band around 53% stops
# the run, because the outline would then need to be derived again.
lassign $die_area die_lx die_ly die_width die_height
lassign $core_margins margin_x margin_y
set core_width [expr {$die_width - 2.0 * $margin_x}]
set core_height [expr {$die_height - 2.0 * $margin_y}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "outline: cells %.0f um2 with scan, macros %.0f um2, core %.1f x %.1f um, die %.1f x %.1f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {100.0 * $utilization}]]
lassign $utilization_band lowest highest
if {$utilization < $lowest || $utilization > $highest} {
  error [format "starting utilization %.1f%% is outside the planned %.0f%% to %.0f%% of the fixed outline: the netlist has changed since RTL freeze" \
    [expr {100.0 * $utilization}] [expr {100.0 * $lowest}] [expr {100.0 * $highest}]]
}

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

# Tracks on the cell grid: 0.48 um across, 0.42 um along the rows
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_signal_layers

# SRAM roles from the settings, numbered in name order
foreach {role master pattern count} $sram_roles {
  set found [srams_of $master $pattern]
  if {[llength $found] != $count} {
    error "expected $count $role SRAMs of $master, found: $found"
  }
  for {set index 0} {$index < $count} {incr index} {
    set sram_of($role$index) [lindex $found $index]
  }
}
if {[llength [array names sram_of]] != [llength [sram_names]]} {
  error "[expr {[llength [sram_names]] - [llength [array names sram_of]]}] SRAMs have no role in the settings"
}

set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]

proc macro_width {name} { return [um [[[[ord::get_db_block] findInst $name] getMaster] getWidth]] }
proc macro_height {name} { return [um [[[[ord::get_db_block] findInst $name] getMaster] getHeight]] }
proc snap {value grid} { return [expr {round($value / $grid) * $grid}] }

# SRAM rows from the settings: x and y of each role's lower-left corner, and its orientation
foreach row $macro_rows {
  lassign $row edge offset orient west_pack middle_pack east_pack
  set places {}
  set x $core_lx
  foreach role $west_pack {
    lappend places $role [snap $x 0.48]
    set x [expr {$x + [macro_width $sram_of($role)] + $macro_channel}]
  }
  if {[llength $middle_pack]} {
    set total [expr {$macro_channel * ([llength $middle_pack] - 1)}]
    foreach role $middle_pack {
      set total [expr {$total + [macro_width $sram_of($role)]}]
    }
    set x [expr {($core_lx + $core_ux - $total) / 2.0}]
    foreach role $middle_pack {
      lappend places $role [snap $x 0.48]
      set x [expr {$x + [macro_width $sram_of($role)] + $macro_channel}]
    }
  }
  set x $core_ux
  foreach role [lreverse $east_pack] {
    set x [snap [expr {$x - [macro_width $sram_of($role)]}] 0.48]
    lappend places $role $x
    set x [expr {$x - $macro_channel}]
  }
  foreach {role x} $places {
    if {[info exists sram_x($role)]} {
      error "SRAM $role stands in two macro rows"
    }
    set sram_x($role) $x
    set sram_orient($role) $orient
    switch $edge {
      north { set sram_y($role) [expr {$core_uy - $offset - [macro_height $sram_of($role)]}] }
      south { set sram_y($role) [expr {$core_ly + $offset}] }
      default { error "macro row edge $edge is neither north nor south" }
    }
  }
}
foreach role [lsort [array names sram_of]] {
  if {![info exists sram_x($role)]} {
    error "SRAM $role is in no macro row"
  }
  place_macro -macro_name $sram_of($role) -location [list $sram_x($role) $sram_y($role)] \
    -orientation $sram_orient($role) -exact
  [$block findInst $sram_of($role)] setPlacementStatus LOCKED
}

# SRAM sides in microns
proc sram_west {role} { return $::sram_x($role) }
proc sram_east {role} { return [expr {$::sram_x($role) + [macro_width $::sram_of($role)]}] }
proc sram_south {role} { return $::sram_y($role) }
proc sram_north {role} { return [expr {$::sram_y($role) + [macro_height $::sram_of($role)]}] }

# Keep-outs: rows clear of the pin edges, and every gap of less than two channels between two
# SRAMs closed to cells, west to east and north before south
cut_rows -halo_width_x $side_halo -halo_width_y $pin_halo
set closed {}
foreach first [array names sram_of] {
  foreach second [array names sram_of] {
    set x_gap [expr {[sram_west $second] - [sram_east $first]}]
    set y_gap [expr {[sram_south $second] - [sram_north $first]}]
    set y_lx [expr {max([sram_south $first], [sram_south $second])}]
    set y_ux [expr {min([sram_north $first], [sram_north $second])}]
    set x_lx [expr {max([sram_west $first], [sram_west $second])}]
    set x_ux [expr {min([sram_east $first], [sram_east $second])}]
    if {$x_gap > 0 && $x_gap < 2 * $macro_channel && $y_ux > $y_lx} {
      lappend closed [list [sram_east $first] $y_lx [sram_west $second] $y_ux]
    } elseif {$y_gap > 0 && $y_gap < 2 * $macro_channel && $x_ux > $x_lx} {
      lappend closed [list $x_lx [sram_north $first] $x_ux [sram_south $second]]
    }
  }
}
foreach box [lsort -real -index 0 [lsort -real -decreasing -index 1 $closed]] {
  create_blockage -region $box
}

# Pin regions: the span of an edge between two bounds, less the inset
source $flow_dir/pin_regions.tcl
foreach {edge region} $pin_regions {
  lassign $region from to inset
  lassign [edge_span $edge $from $to] span_low span_high
  set pin_span($edge) [list [expr {$span_low + $inset}] [expr {$span_high - $inset}]]
  if {$edge eq "north"} {
    set gap_lx $span_low
    set gap_ux $span_high
  }
}

# The north gap holds the 190 core-port pins and their port logic
set gap [expr {$gap_ux - $gap_lx}]
puts [format "port gap: %.1f um from x %.1f to %.1f" $gap $gap_lx $gap_ux]
if {$gap < $north_gap_min} {
  error [format "port gap of %.1f um is under the %.0f um that the core ports need: the outline is too narrow for the macro rows" $gap $north_gap_min]
}

# Pins by edge: core ports in the north gap, AXI and interrupt in the south gap, clocks, resets and scan on the west.
# Each edge takes its ports in a fixed order, west to east or south to north: a port's request fields, its
# ready, then its response fields, each bus from bit 0 up, so that the core's own pin order can face it.
proc bus_bits {pattern} {
  set bits {}
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    set index [expr {[regexp {\[(\d+)\]$} $name -> bit] ? $bit : 0}]
    lappend bits [list $index $name]
  }
  return [lmap entry [lsort -integer -index 0 $bits] { lindex $entry 1 }]
}
proc port_order {names} {
  set ordered {}
  foreach name $names {
    lappend ordered {*}[bus_bits $name]
  }
  return $ordered
}
set core_fields {req_valid req_type* req_asid* req_vaddr* req_ready rsp_valid rsp_fault rsp_cause* rsp_attr* rsp_paddr*}
set north_order [port_order [concat [lmap field $core_fields { string cat if_ $field }] \
  [lmap field $core_fields { string cat ls_ $field }]]]
set south_order [port_order {m_axi_arvalid m_axi_arready m_axi_arid* m_axi_araddr* m_axi_rvalid m_axi_rready m_axi_rid*
  m_axi_rresp* m_axi_rlast m_axi_rdata* fault_irq}]
set west_order [port_order {axi_clk axi_rst_n scan_in* scan_out* scan_en test_mode rst_n clk}]
set sided [expr {[llength $north_order] + [llength $south_order] + [llength $west_order]}]
if {$sided != [llength [get_ports *]]} {
  error "[expr {[llength [get_ports *]] - $sided}] ports belong to no edge"
}
foreach {edge side order} [list north top $north_order south bottom $south_order west left $west_order] {
  set_io_pin_constraint -pin_names $order -region $side:[format "%.2f-%.2f" {*}$pin_span($edge)]
  set_io_pin_constraint -pin_names $order -group -order
}

# Since release 2.0 the pins stay exactly where release 1.2 had them, because the chip's floorplan is
# drawn to them. The pin placer's result moves with the netlist, so its release 1.2 output is replayed
# instead (PIN_PLACEMENT, written by make frozen-pins), and every port must get its pin from it.
if {[info exists ::env(PIN_PLACEMENT)] && $::env(PIN_PLACEMENT) ne ""} {
  source $::env(PIN_PLACEMENT)
  foreach bterm [$block getBTerms] {
    if {![llength [$bterm getBPins]] || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
      error "port [$bterm getName] has no pin in $::env(PIN_PLACEMENT)"
    }
  }
  file copy -force $::env(PIN_PLACEMENT) $build_dir/pins.txt
} else {
  place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -corner_avoidance 20 \
    -write_pin_placement $build_dir/pins.txt
}

# Scan flops go in before the grid, because replacing cells under a built grid fails.
# They are also made anew, so the region group below must come after them
if {$::env(SCAN)} {
  source $flow_dir/scan_insert.tcl
}

# Placement region of the region unit, where the settings put it.
# Synthesis keeps hierarchical names on registers and clock gates only, so the unit is those cells
# and every other cell whose loads all lie in the unit (its comparators, match vector and pick).
set region_pattern $::env(REGION_PATTERN)
set in_region {}
foreach inst [$block getInsts] {
  if {[string match $region_pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
    dict set in_region $inst 1
  }
}
set named [dict size $in_region]
while {$named} {
  set joined 0
  foreach inst [$block getInsts] {
    if {[dict exists $in_region $inst] || [[$inst getMaster] isBlock]} continue
    set loads 0
    set outside 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      incr outside [llength [$net getBTerms]]
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        incr loads
        if {![dict exists $in_region [$load getInst]]} {
          incr outside
        }
      }
    }
    if {$loads && !$outside} {
      dict set in_region $inst 1
      incr joined
    }
  }
  if {!$joined} break
}
set region_area 0.0
dict for {inst flag} $in_region {
  set region_area [expr {$region_area + [scan_twin_area [$inst getMaster]]}]
}
if {!$named} {
  puts "no instance matches $region_pattern: the netlist keeps no region unit hierarchy, so no placement region is made"
} else {
  # The box is square where its room is tall enough, else as tall as the room. In a slice, the
  # room is the band between two SRAMs of one way, clear of their capture flops, and the box
  # starts at the slice's west side and may run on east. In a room given by the settings (core
  # coordinates), the box is centred across it and stands on its floor.
  set box_area [expr {$region_area / $region_density}]
  lassign $region_place place_kind
  if {$place_kind eq "slice"} {
    lassign $region_place place_kind below above
    set box_ly [expr {[sram_north $below] + $pin_halo + $capture_strip}]
    set box_room [expr {[sram_south $above] - $pin_halo - $capture_strip - $box_ly}]
    set box_width [expr {max(sqrt($box_area), $box_area / $box_room)}]
    set box_lx [sram_west $below]
    if {$box_lx + $box_width > [sram_east $below]} {
      puts [format "region unit: the box runs %.0f um past the slice of $below" [expr {$box_lx + $box_width - [sram_east $below]}]]
    }
  } elseif {$place_kind eq "room"} {
    lassign $region_place place_kind room_lx room_ly room_ux room_uy
    set box_room [expr {$room_uy - $room_ly}]
    set box_width [expr {max(sqrt($box_area), $box_area / $box_room)}]
    set box_lx [expr {$core_lx + ($room_lx + $room_ux - $box_width) / 2.0}]
    set box_ly [expr {$core_ly + $room_ly}]
    if {$box_width > $room_ux - $room_lx} {
      error [format "region unit needs %.0f um2, more than its room of %.0f x %.0f um holds" $box_area \
        [expr {$room_ux - $room_lx}] $box_room]
    }
  } else {
    error "region_place: '$place_kind' is neither slice nor room"
  }
  set box_height [expr {$box_area / $box_width}]
  set box_uy [expr {$box_ly + $box_height}]
  foreach role [array names sram_of] {
    if {$box_lx < [sram_east $role] && $box_lx + $box_width > [sram_west $role] &&
        $box_ly < [sram_north $role] && $box_uy > [sram_south $role]} {
      error [format "region unit needs %.0f um2, and its box of %.0f x %.0f um runs into the SRAM $role" \
        $box_area $box_width $box_height]
    }
  }
  if {$box_lx + $box_width > $core_ux || $box_uy > $core_uy} {
    error [format "region unit: its box of %.0f x %.0f um leaves the core" $box_width $box_height]
  }
  set region [odb::dbRegion_create $block region_unit]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu $box_lx] [dbu $box_ly] [dbu [expr {$box_lx + $box_width}]] [dbu $box_uy]
  set group [odb::dbGroup_create $region region_unit]
  dict for {inst flag} $in_region {
    $group addInst $inst
  }
  puts [format "region unit: %d cells (%d by name), %.0f um2, box %.1f x %.1f um at (%.1f, %.1f)" \
    [dict size $in_region] $named $region_area $box_width $box_height $box_lx $box_ly]
}

save_stage 2_floorplan
