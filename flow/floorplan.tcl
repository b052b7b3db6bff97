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

# Outline fixed at RTL freeze: 4:1, from the frozen netlist at 53% starting utilization, whole rows.
# A netlist whose area no longer fits the band around 53% stops the run, because the outline
# would then need to be derived again.
set die_width 2646.0
set die_height 661.5
set margin_x 7.68
set margin_y 7.56
set core_width [expr {$die_width - 2.0 * $margin_x}]
set core_height [expr {$die_height - 2.0 * $margin_y}]
set utilization_band {0.50 0.56}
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

# SRAM roles
set tags [srams_of RM_IHPSG13_1P_256x32_c2_bm_bist *tag*]
set datas [srams_of RM_IHPSG13_1P_256x32_c2_bm_bist *data*]
set walk_caches [srams_of RM_IHPSG13_1P_256x48_c2_bm_bist *]
if {[llength $tags] != 4 || [llength $datas] != 4 || [llength $walk_caches] != 2} {
  error "expected 4 tag, 4 data and 2 walk cache SRAMs, found: $tags / $datas / $walk_caches"
}

# Macro rows along the long edges, pins facing the middle band.
# Within a row the macros stand apart by the channel only, and the rest of the width goes to the port gap.
set channel 20.0
set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]

proc macro_width {name} { return [um [[[[ord::get_db_block] findInst $name] getMaster] getWidth]] }
proc macro_height {name} { return [um [[[[ord::get_db_block] findInst $name] getMaster] getHeight]] }
proc snap {value grid} { return [expr {round($value / $grid) * $grid}] }

set x $core_lx
foreach way {0 1} {
  set west_x($way) [snap $x 0.48]
  set x [expr {$x + [macro_width [lindex $tags $way]] + $channel}]
}
set gap_lx [expr {$west_x(1) + [macro_width [lindex $tags 1]]}]

set wc_x [snap [expr {$core_ux - [macro_width [lindex $walk_caches 0]]}] 0.48]
set x $wc_x
foreach way {3 2} {
  set x [snap [expr {$x - $channel - [macro_width [lindex $tags $way]]}] 0.48]
  set west_x($way) $x
}
set gap_ux $west_x(2)
set gap [expr {$gap_ux - $gap_lx}]

# The core ports need two tracks of 0.48 um each, shared between the two vertical pin layers
set pin_inset 10.0
set core_port_count [llength [get_ports {if_* ls_*}]]
set min_gap [expr {$core_port_count * 2 * 0.48 / 2 + 2 * $pin_inset}]
puts [format "port gap: %.1f um from x %.1f to %.1f" $gap $gap_lx $gap_ux]
if {$gap < $min_gap} {
  error [format "port gap of %.1f um is under the %.0f um that the core ports need: the outline is too narrow for the macro rows" $gap $min_gap]
}

set north_y [expr {$core_uy - [macro_height [lindex $tags 0]]}]
set south_y $core_ly
foreach way {0 1 2 3} {
  place_macro -macro_name [lindex $tags $way] -location [list $west_x($way) $north_y] -orientation R0 -exact
  place_macro -macro_name [lindex $datas $way] -location [list $west_x($way) $south_y] -orientation MX -exact
}
place_macro -macro_name [lindex $walk_caches 0] -location [list $wc_x $north_y] -orientation R0 -exact
place_macro -macro_name [lindex $walk_caches 1] -location [list $wc_x $south_y] -orientation MX -exact
foreach name [concat $tags $datas $walk_caches] {
  [$block findInst $name] setPlacementStatus LOCKED
}

# Keep-outs: rows clear of the pin edges, channels closed to cells
set pin_halo 7.56
set side_halo 2.88
cut_rows -halo_width_x $side_halo -halo_width_y $pin_halo
set north_bottom $north_y
set south_top [expr {$south_y + [macro_height [lindex $datas 0]]}]
foreach way {0 2 3} {
  set channel_lx [expr {$west_x($way) + [macro_width [lindex $tags $way]]}]
  set channel_ux [expr {$way == 3 ? $wc_x : $west_x([expr {$way + 1}])}]
  create_blockage -region [list $channel_lx $north_bottom $channel_ux $core_uy]
  create_blockage -region [list $channel_lx $core_ly $channel_ux $south_top]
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
set gap_region [format "%.2f-%.2f" [expr {$gap_lx + $pin_inset}] [expr {$gap_ux - $pin_inset}]]
set band_region [format "%.2f-%.2f" [expr {$south_top + $pin_inset}] [expr {$north_bottom - $pin_inset}]]
set_io_pin_constraint -pin_names $north_order -region top:$gap_region
set_io_pin_constraint -pin_names $north_order -group -order
set_io_pin_constraint -pin_names $south_order -region bottom:$gap_region
set_io_pin_constraint -pin_names $south_order -group -order
set_io_pin_constraint -pin_names $west_order -region left:$band_region
set_io_pin_constraint -pin_names $west_order -group -order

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

# Placement region of the region unit, in the way-2 slice beside the south gap, clear of the capture flops.
# Synthesis keeps hierarchical names on registers and clock gates only, so the unit is those cells
# and every other cell whose loads all lie in the unit (its comparators, match vector and pick).
set region_pattern $::env(REGION_PATTERN)
set region_density 0.72
set capture_strip 30.24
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
  # The box is square where the band is tall enough, else as tall as the band. Past the width of
  # the way-2 slice it runs on into the way-3 slice, never further.
  set box_area [expr {$region_area / $region_density}]
  set box_ly [expr {$south_top + $pin_halo + $capture_strip}]
  set box_room [expr {$north_bottom - $pin_halo - $capture_strip - $box_ly}]
  set box_width [expr {max(sqrt($box_area), $box_area / $box_room)}]
  set box_height [expr {$box_area / $box_width}]
  set box_lx $west_x(2)
  set box_uy [expr {$box_ly + $box_height}]
  set slice_ux [expr {$west_x(2) + [macro_width [lindex $datas 2]]}]
  set slices_ux [expr {$west_x(3) + [macro_width [lindex $datas 3]]}]
  if {$box_lx + $box_width > $slices_ux} {
    error [format "region unit needs %.0f um2, more than the way-2 and way-3 slices hold" $box_area]
  }
  if {$box_lx + $box_width > $slice_ux} {
    puts [format "region unit: the box runs %.0f um past the way-2 slice" [expr {$box_lx + $box_width - $slice_ux}]]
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
