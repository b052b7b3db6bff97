# Makes a bad input for the floorplan check: one tag SRAM turned to face the die edge, one scan data
# pin cut from its chain and one core port moved off the north edge
source [file join [file dirname [info script]] views.tcl]
read_views
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match -nocase *tag* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    break
  }
}

foreach inst [$block getInsts] {
  set pin [$inst findITerm SCD]
  if {$pin ne "NULL" && [string match *fill_history* [$inst getName]]} {
    $pin disconnect
    break
  }
}

set port [$block findBTerm "if_req_valid"]
foreach pin [$port getBPins] {
  set box [lindex [$pin getBoxes] 0]
  set height [expr {[$box yMax] - [$box yMin]}]
  set layer [$box getTechLayer]
  set x [$box xMin]
  set width [expr {[$box xMax] - [$box xMin]}]
  odb::dbBox_destroy $box
  odb::dbBox_create $pin $layer $x 0 [expr {$x + $width}] $height
}

write_db $::env(BROKEN_DB)
