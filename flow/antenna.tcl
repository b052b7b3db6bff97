source [file join [file dirname [info script]] lib.tcl]
load_stage $build_dir/7_drt.odb 1

# The router cures most antenna faults itself. What is left gets diodes and a reroute.
set diode sg13g2_antennanp
set faults [check_antennas -report_file $build_dir/reports/antenna_routed.rpt]
if {$faults} {
  repair_antennas $diode -ratio_margin 10
  global_connect
  detailed_placement
  detailed_route -output_drc $build_dir/reports/antenna_drt.rpt -verbose 1
  set faults [check_antennas -report_file $build_dir/reports/antenna.rpt]
}
puts "antenna faults left: $faults"
check_wiring

save_stage 8_antenna
