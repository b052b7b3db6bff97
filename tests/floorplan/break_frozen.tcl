# Makes a bad input for the frozen check: one SRAM moved 5 um east (BREAK=macro) or a 10 um gap
# cut into one Metal5 stripe of VDD (BREAK=stripe)
source [file join [file dirname [info script]] views.tcl]
read_views
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

if {$::env(BREAK) eq "macro"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set status [$inst getPlacementStatus]
      lassign [$inst getLocation] x y
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {$x + [ord::microns_to_dbu 5]}] $y
      $inst setPlacementStatus $status
      break
    }
  }
} else {
  set gap [ord::microns_to_dbu 10]
  foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal5" || [$box getWireShapeType] ne "STRIPE"} continue
      set layer [$box getTechLayer]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
      set middle [expr {($x1 + $x2) / 2}]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $layer $x1 $y1 [expr {$middle - $gap / 2}] $y2 STRIPE
      odb::dbSBox_create $swire $layer [expr {$middle + $gap / 2}] $y1 $x2 $y2 STRIPE
      break
    }
    break
  }
}

write_db $::env(BROKEN_DB)
