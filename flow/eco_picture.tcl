# Layout picture of an ECO revision with the cells that its rounds touched marked, from its DEF
# in the open viewer run headless
source [file join [file dirname [info script]] picture_lib.tcl]
read_picture_views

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
set frame [picture_frame]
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
  set legend {}
  dict for {kind names} $touched {
    if {[llength $names]} {
      lappend legend [dict get $colours $kind] "\u25cb [llength $names] $kind" 30
    }
  }
  draw_legend $frame $legend

  # Routing, supply straps and filler hidden, so the cells and macros stand out
  save_image -width $::env(PICTURE_WIDTH) -area [dict get $frame area] \
    -display_option {Layers/* false} -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} -display_option {Misc/Instances/Names false} \
    $::env(PICTURE)
} false
