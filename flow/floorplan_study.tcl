# Figures of one macro arrangement at placement or global route, for the run records "2:1
# floorplan" and "x64 floorplan": slack of the SRAM reads, the tag compare, the miss requests and
# the region check, wires and congestion, the north port gap, how far the walker and the FIFOs sit
# from the AXI pins, and the region unit's box
source [file join [file dirname [info script]] lib.tcl]
set stage $::env(STUDY_STAGE)
load_stage $build_dir/$stage.odb [expr {$stage ne "4_place"}] {slow}
set block [ord::get_db_block]
set out [open $::env(STUDY_FILE) w]
proc row {label value} {
  global out
  puts $out [format "%-44s %s" $label $value]
}
row "settings" $::env(LAYOUT_SETTINGS)
row "stage" $stage

# Setup slack at the slow corner: all ends, SRAM reads by role, the tag compare and way select,
# the miss requests into the walker, the region check
if {$stage eq "4_place"} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}
proc worst_from {pins} {
  set paths [find_timing_paths -path_delay max -from $pins -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "no timed path from [llength $pins] start pins"
  }
  return [get_property [lindex $paths 0] slack]
}
row "setup WNS (ns)" [format %.3f [worst_slack -max]]
row "setup TNS (ns)" [format %.3f [total_negative_slack -max]]
foreach {role master pattern count} $sram_roles {
  set pins [lmap sram [srams_of $master $pattern] { get_pins $sram/A_CLK }]
  if {[llength $pins] != $count} {
    error "expected $count $role SRAMs of $master, found [llength $pins]"
  }
  row "$role SRAM read, worst slack (ns)" [format %.3f [worst_from $pins]]
}
foreach {label pattern} {"tag compare and way select" "tlb.way_*" "miss request to the walker" "respond.miss_request*"
  "region check" "region_unit.*"} {
  set clocks [get_pins -quiet $pattern/CLK]
  if {![llength $clocks]} {
    error "no register of the $label found by $pattern"
  }
  row "$label, worst slack (ns)" [format %.3f [worst_from $clocks]]
}

# Wires and congestion, from a global route of the stage
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-Metal5 0.15
with_output_to_variable routing { global_route -verbose }
if {![regexp {Total wirelength: (\d+) um} $routing -> wire_length]} {
  error "global route: no total wire length in its report"
}
row "wire length (um)" $wire_length
set busiest ""
set busiest_usage -1
foreach {line layer usage} [regexp -all -inline -line {^(Metal\d)\s+\d+\s+\d+\s+([0-9.]+)%} $routing] {
  if {$usage > $busiest_usage} {
    set busiest $layer
    set busiest_usage $usage
  }
}
if {$busiest eq ""} {
  error "global route: no congestion table in its report"
}
row "busiest layer" "$busiest, $busiest_usage% used"
if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+) /\s+(\d+) /\s+(\d+)} $routing -> over_h over_v overflow]} {
  error "global route: no total line in its congestion table"
}
row "overflow after global route (tracks)" $overflow
if {[regexp {Tightest area (\([^)]*\) \([^)]*\)) um: (\d+)%} $routing -> area fill]} {
  row "tightest area" "$area um, $fill% of what detailed routing can fill"
}

# North port gap: the widest stretch of the north edge that no SRAM within 120 um of it covers
set core [$block getCoreArea]
set spans {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$core yMax] - [$box yMax] < [dbu 120.0]} {
    lappend spans [list [$box xMin] [$box xMax]]
  }
}
set edge [$core xMin]
set widest 0
foreach span [lsort -integer -index 0 $spans] {
  set widest [expr {max($widest, [lindex $span 0] - $edge)}]
  set edge [expr {max($edge, [lindex $span 1])}]
}
set widest [expr {max($widest, [$core xMax] - $edge)}]
row "north port gap (um)" [format %.1f [um $widest]]

# Walker and FIFOs against the AXI pins: distance from the pins' centre, mean and largest
set pin_x {}
set pin_y {}
foreach bterm [$block getBTerms] {
  if {![string match m_axi_* [$bterm getName]]} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  lappend pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
}
set centre_x [expr {[tcl::mathop::+ {*}$pin_x] / double([llength $pin_x])}]
set centre_y [expr {[tcl::mathop::+ {*}$pin_y] / double([llength $pin_y])}]
foreach {label pattern} {walker walker.* FIFOs axi_bridge.u_*_fifo.*} {
  set distances {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    set box [$inst getBBox]
    lappend distances [expr {abs(([$box xMin] + [$box xMax]) / 2 - $centre_x) + abs(([$box yMin] + [$box yMax]) / 2 - $centre_y)}]
  }
  if {![llength $distances]} {
    error "no cell of the $label found by $pattern"
  }
  row "$label from the AXI pins, mean / largest (um)" [format "%.0f / %.0f (%d cells)" \
    [um [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}]] [um [tcl::mathfunc::max {*}$distances]] [llength $distances]]
}

# Region unit's box
set region [$block findRegion region_unit]
if {$region eq "NULL"} {
  error "no region_unit placement region"
}
set box [lindex [$region getBoundaries] 0]
set width [um [expr {[$box xMax] - [$box xMin]}]]
set height [um [expr {[$box yMax] - [$box yMin]}]]
set used 0.0
foreach inst [[$block findGroup region_unit] getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
row "region unit box (um)" [format "%.1f x %.1f, aspect %.2f, density %.2f" $width $height \
  [expr {max($width, $height) / min($width, $height)}] [expr {$used / ($width * $height)}]]
close $out
puts "floorplan study: $::env(STUDY_FILE)"
