# Makes a bad input for the floorplan check: one SRAM of the settings' first role (a tag SRAM in
# the base) turned to face the die edge, one scan data pin cut from its chain and one core port
# moved off the north edge
source [file join [file dirname [info script]] views.tcl]
source $::env(LAYOUT_SETTINGS)
read_views
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

lassign $sram_roles role master pattern
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $master && [string match -nocase $pattern [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient [expr {[$inst getOrient] eq "R0" ? "MX" : "R0"}]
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
