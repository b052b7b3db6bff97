# Layout picture with the spare-cell pools marked, from a stage's DEF in the open viewer run headless
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_lef $::env(SRAM_DIR)/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

# Pool outlines
set block [ord::get_db_block]
set pools {}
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
}
if {![dict size $pools]} {
  error "$::env(PICTURE_DEF): no spare_pool cells"
}
puts "Spare pools: [dict size $pools] pools"

# Spares that a fix took, named in LOCK_PLAN, and the pools they came from
set taken {}
if {[info exists ::env(LOCK_PLAN)]} {
  set channel [open $::env(LOCK_PLAN)]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    lappend taken [lindex [regexp -all -inline {\S+} $line] 1]
  }
  close $channel
}
set used_pools [lsort -unique [lmap name $taken { regexp -inline {^spare_pool\d+} $name }]]
puts "Spares taken: [llength $taken] from [llength $used_pools] pools"

# Pools in yellow, each inside a ring, and the spares taken in red, their pools ringed in red
# A pool is a few pixels across at README width, so the ring is what the reader finds. Highlights
# and labels work only in the open viewer, so the marking and the picture run inside it.
# PICTURE_AREA {x0 y0 x1 y1} in microns draws part of the block.
set dbu [$block getDbUnitsPerMicron]
set area {}
if {[info exists ::env(PICTURE_AREA)]} {
  set area [list -area $::env(PICTURE_AREA)]
}
gui::show {
  select -type Inst -name spare_pool* -highlight 1
  foreach name $taken {
    select -type Inst -name $name -highlight 0
  }
  if {[llength $taken]} {
    select -type Net -name region_lock_* -highlight 0
  }
  dict for {pool outline} $pools {
    lassign $outline x0 y0 x1 y1
    add_label -position [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]] \
      -color [expr {$pool in $used_pools ? "red" : "yellow"}] -size 24 "\u25cb"
  }

  # Routing, supply straps and filler hidden, so the cells and macros stand out
  save_image -width $::env(PICTURE_WIDTH) {*}$area \
    -display_option {Layers/* false} -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} -display_option {Misc/Instances/Names false} \
    $::env(PICTURE)
} false
