source [file join [file dirname [info script]] lib.tcl]
load_stage $build_dir/6_grt.odb 1
read_global_route_segments $build_dir/6_grt.segments

detailed_route -output_drc $build_dir/reports/drt.rpt -verbose 1
set markers [finish_route]
if {$markers} {
  puts "detailed route: $markers markers left"
}
check_wiring

save_stage 7_drt
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
stage_report 7_drt
