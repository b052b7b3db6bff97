# Swap every flop for its scan twin, after the floorplan and before the power grid

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Scan twins
# Each plain flop of the kit has a twin with an s before the d (sg13g2_dfrbpq_1 and
# sg13g2_sdfrbpq_1) that adds the scan data pin SCD and the scan enable pin SCE
set flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^sg13g2_df} $name]} {
    lappend flops $inst
  }
}
if {![llength $flops]} {
  error "scan insertion: no flop was found"
}

# Swap
# The twin has more pins than the flop, so the instance is made again under the same name
# with the same connections, and the scan data pin stays open until the chains are stitched
set swapped 0
foreach inst $flops {
  set master [$inst getMaster]
  set twin [$db findMaster [regsub {^sg13g2_d} [$master getName] sg13g2_sd]]
  if {$twin eq "NULL"} {
    error "scan insertion: [$master getName] has no scan twin"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan insertion: $swapped flops swapped for scan flops"
