# Steps shared by the README pictures, which the open viewer draws headless

# Technology, cell and SRAM views, then the picture's DEF
proc read_picture_views {} {
  read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
  read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
  foreach master $::env(SRAM_NAMES) {
    read_lef $::env(SRAM_DIR)/lef/$master.lef
  }
  read_def $::env(PICTURE_DEF)
}

# The whole die with a strip under it for the legend, in microns: the picture's area, the
# legend's start and the size of one pixel at PICTURE_WIDTH
proc picture_frame {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set left [expr {[$die xMin] / double($dbu)}]
  set right [expr {[$die xMax] / double($dbu)}]
  set bottom [expr {[$die yMin] / double($dbu)}]
  set pixel [expr {($right - $left + 10) / $::env(PICTURE_WIDTH)}]
  return [dict create pixel $pixel legend_x [expr {$left + 6 * $pixel}] legend_y [expr {$bottom - 22 * $pixel}] \
    area [list [expr {$left - 5}] [expr {$bottom - 40 * $pixel}] [expr {$right + 5}] [expr {[$die yMax] / double($dbu) + 5}]]]
}

# Legend entries {colour text gap ...} from left to right, the text about 7 pixels a character.
# Labels show only in the viewer, so this runs inside gui::show.
proc draw_legend {frame entries} {
  set pixel [dict get $frame pixel]
  set x [dict get $frame legend_x]
  foreach {colour text gap} $entries {
    add_label -position [list $x [dict get $frame legend_y]] -anchor "left center" -color $colour -size 11 $text
    set x [expr {$x + (7 * [string length $text] + $gap) * $pixel}]
  }
}
