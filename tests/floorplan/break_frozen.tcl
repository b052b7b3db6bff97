# Makes a bad input for the frozen check: one SRAM moved 5 um east (BREAK=macro) or a 10 um gap
# cut into one Metal5 stripe of VDD (BREAK=stripe)
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_lef $::env(SRAM_DIR)/lef/$master.lef
}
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
