# Routing congestion picture of a global-routed stage, in the open viewer run headless
source [file join [file dirname [info script]] lib.tcl]

# The viewer reads the stage's DEF, because the router's database has a newer schema than the
# viewer takes. Its route guides stay behind, so the global route is run again here on the same
# placement. Liberty tells the clock tree's trunk nets, which take the clock layers, from its leaf nets.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $sram_views/lef/$master.lef
}
read_corner_libraries slow
read_def $::env(PICTURE_DEF)
set_thread_count $::env(LAYOUT_THREADS)

# Global route as in the flow
# Overflow is allowed here, because a congested placement is the one whose picture is wanted.
set_signal_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-Metal5 0.15
utl::teeStringBegin
global_route -verbose -allow_congestion -critical_nets_percentage 0
set route_log [utl::teeStringEnd]

# Overflow summary from the final congestion report
set report [string range $route_log [string first "Final congestion report" $route_log] end]
set layers {}
foreach {line layer resource demand usage horizontal vertical overflow} [regexp -all -inline -line \
    {^(\S+)\s+(\d+)\s+(\d+)\s+([0-9.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $report] {
  if {$layer eq "Total"} {
    set total [list $usage $horizontal $vertical $overflow]
  } else {
    lappend layers [list $layer $usage $overflow]
  }
}
if {![info exists total] || ![llength $layers]} {
  error "no final congestion report in the global route's output"
}
lassign $total usage horizontal vertical overflow
puts "Congestion: total overflow $overflow (worst edge $horizontal horizontal, $vertical vertical), usage $usage%"
lassign [lindex [lsort -integer -decreasing -index 2 [lsort -real -decreasing -index 1 $layers]] 0] \
  layer usage overflow
puts "Congestion: worst layer $layer, overflow $overflow, usage $usage%"

# Picture of the die with the heat map over the macros' outlines
# The headless viewer paints once before it takes the design and then warns that the heat map is
# empty, so that warning is muted and the heat map is checked after the picture instead.
utl::suppress_message GUI 66
gui::set_heatmap Routing ShowLegend 1

# The legend takes about 120 pixels at the top right, so the area reaches that far past the die
set die [[ord::get_db_block] getDieArea]
set legend [expr {[um [$die dx]] * 120.0 / ($::env(PICTURE_WIDTH) - 120)}]
set area [list [expr {[um [$die xMin]] - 5}] [expr {[um [$die yMin]] - 5}] \
  [expr {[um [$die xMax]] + $legend}] [expr {[um [$die yMax]] + 5}]]
set picture $::env(PICTURE)
save_image -width $::env(PICTURE_WIDTH) -area $area \
  -display_option {{Heat Maps/Routing Congestion} true} \
  -display_option {Layers/* false} -display_option {Blockages/* false} \
  -display_option {Instances/StdCells/* false} -display_option {Instances/Physical/* false} \
  -display_option {{Shape Types/Pins} false} -display_option {Misc/Regions false} \
  $picture

# Heat map check
set dump [file tempfile dump_file]
close $dump
set failed [catch {gui::dump_heatmap Routing $dump_file} message]
set channel [open $dump_file]
set gcells [expr {[llength [split [string trim [read $channel]] "\n"]] - 1}]
close $channel
file delete $dump_file
if {$failed || $gcells < 1} {
  file delete $picture
  error "$picture: no routing congestion data behind the heat map ($message)"
}
puts "Congestion: heat map of $gcells gcells in $picture"
