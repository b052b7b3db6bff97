# Layout picture with the spare-cell pools marked, from a stage's DEF in the open viewer run headless
source [file join [file dirname [info script]] picture_lib.tcl]
read_picture_views

# Pool outlines, and the pools that hold a spare flop, which is the one pool cell with a clock pin
set block [ord::get_db_block]
set pools {}
set flop_pools {}
set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_pool\d+} [$inst getName] pool]} continue
  set box [$inst getBBox]
  set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[dict exists $pools $pool]} {
    lassign [dict get $pools $pool] x0 y0 x1 y1
    set outline [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
  dict set pools $pool $outline
  if {[[$inst getMaster] findMTerm CLK] ne "NULL"} {
    lappend flops [$inst getName]
    lappend flop_pools $pool
  }
}
if {![dict size $pools]} {
  error "$::env(PICTURE_DEF): no spare_pool cells"
}
set flop_pools [lsort -unique $flop_pools]
puts "Spare pools: [dict size $pools] pools, [llength $flops] spare flops in [llength $flop_pools] of them"

# Pool cells in yellow inside yellow rings, and the spare flops in cyan with their pools ringed in
# cyan. A pool is a few pixels across at README width, so the ring is what the reader finds.
# Highlights and labels work only in the open viewer, so the marking and the picture run inside it.
# PICTURE_AREA {x0 y0 x1 y1} in microns draws part of the block, without the legend.
set dbu [$block getDbUnitsPerMicron]
set frame [picture_frame]
set area [expr {[info exists ::env(PICTURE_AREA)] ? $::env(PICTURE_AREA) : [dict get $frame area]}]
gui::show {
  select -type Inst -name spare_pool* -highlight 1
  foreach name $flops {
    select -type Inst -name $name -highlight 2
  }
  dict for {pool outline} $pools {
    lassign $outline x0 y0 x1 y1
    add_label -position [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]] \
      -anchor center -color [expr {$pool in $flop_pools ? "cyan" : "yellow"}] -size 24 "\u25cb"
  }
  draw_legend $frame [list yellow "\u25cb spare pool" 30 cyan "\u25cb pool with a spare flop" 30]

  # Routing, supply straps and filler hidden, so the cells and macros stand out
  save_image -width $::env(PICTURE_WIDTH) -area $area \
    -display_option {Layers/* false} -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} -display_option {Misc/Instances/Names false} \
    $::env(PICTURE)
} false
