# Makes a bad input for the outline check: the same area in another shape, ten rows taller and as
# much narrower, with the core's margins kept and its rows made anew
source [file join [file dirname [info script]] views.tcl]
read_views
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]

# Row orientation by the parity of its place above the core's floor
set orients {}
foreach row [$block getRows] {
  set index [expr {([lindex [$row getOrigin] 1] - [$core yMin]) / $row_height}]
  dict set orients [expr {$index % 2}] [$row getOrient]
}

# Outline and core
set margin_x [expr {[$core xMin] - [$die xMin]}]
set margin_y [expr {[$core yMin] - [$die yMin]}]
set height [expr {[$die dy] + 10 * $row_height}]
set width [expr {round(double([$die dx]) * [$die dy] / $height / $site_width) * $site_width}]
$block setDieArea [odb::new_Rect 0 0 $width $height]
$block setCoreArea [odb::new_Rect $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]]

# Rows over the new core
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
set sites [expr {($width - 2 * $margin_x) / $site_width}]
set rows [expr {($height - 2 * $margin_y) / $row_height}]
for {set index 0} {$index < $rows} {incr index} {
  odb::dbRow_create $block ROW_$index $site $margin_x [expr {$margin_y + $index * $row_height}] \
    [dict get $orients [expr {$index % 2}]] HORIZONTAL $sites $site_width
}

write_db $::env(BROKEN_DB)
