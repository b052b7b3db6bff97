# Layout picture of an ECO revision with the cells that its rounds touched marked, from its DEF
# in the open viewer run headless
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_lef $::env(SRAM_DIR)/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

# Touched cells by kind, from each round's record
set block [ord::get_db_block]
set touched {added {} resized {} moved {}}
foreach record $::env(ECO_RECORDS) {
  set channel [open $record]
  foreach line [split [read $channel] \n] {
    if {[regexp {^(added|resized|moved)(\+moved)?\s+(\S+)\s+\S+\s+\S+\s+[-0-9.]+\s+[-0-9.]+$} $line -> kind - name]} {
      if {[$block findInst $name] eq "NULL"} {
        error "$record: $name is not in $::env(PICTURE_DEF)"
      }
      dict lappend touched $kind $name
    }
  }
  close $channel
}
set count [llength [concat {*}[dict values $touched]]]
if {!$count} {
  error "no touched cell in $::env(ECO_RECORDS)"
}
puts "ECO picture: [join [lmap {kind names} $touched { expr {"[llength $names] $kind"} }] {, }]"

# Resized cells in yellow and added ones in cyan, each under a ring, because a cell is a fraction
# of a pixel at README width. A resized cell that also moved is drawn as resized, and cells that
# only moved, if any, in magenta.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set left [expr {[$die xMin] / double($dbu)}]
set right [expr {[$die xMax] / double($dbu)}]
set pixel [expr {($right - $left + 10) / $::env(PICTURE_WIDTH)}]
set legend_y [expr {[$die yMin] / double($dbu) - 22 * $pixel}]
set area [list [expr {$left - 5}] [expr {[$die yMin] / double($dbu) - 40 * $pixel}] \
  [expr {$right + 5}] [expr {[$die yMax] / double($dbu) + 5}]]
set colours {resized yellow added cyan moved magenta}
gui::show {
  dict for {kind names} $touched {
    set group [dict get {resized 1 added 2 moved 3} $kind]
    foreach name $names {
      select -type Inst -name $name -highlight $group
      set box [[$block findInst $name] getBBox]
      add_label -position [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] -anchor center \
        -color [dict get $colours $kind] -size 16 "\u25cb"
    }
  }
  set x [expr {$left + 6 * $pixel}]
  dict for {kind names} $touched {
    if {![llength $names]} continue
    set text "\u25cb [llength $names] $kind"
    add_label -position [list $x $legend_y] -anchor "left center" -color [dict get $colours $kind] -size 11 $text
    set x [expr {$x + (7 * [string length $text] + 30) * $pixel}]
  }

  # Routing, supply straps and filler hidden, so the cells and macros stand out
  save_image -width $::env(PICTURE_WIDTH) -area $area \
    -display_option {Layers/* false} -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} -display_option {Misc/Instances/Names false} \
    $::env(PICTURE)
} false
