source [file join [file dirname [info script]] lib.tcl]
load_stage $build_dir/5_skew.odb 1

set slew_margin 20
set cap_margin 10
set hold_margin 0.10

# Capacity kept back for the detailed router: Metal2 carries most pin access
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file $build_dir/reports/congestion.rpt -critical_nets_percentage 10

# Repair on routed estimates. Setup keeps no margin here, because routed estimates read
# worse than the extracted wires will.
estimate_parasitics -global_routing
stage_report 6_grt_before_repair
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin 0.0

repair_timing -hold -hold_margin $hold_margin
adopt_region_cells
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repaired.rpt
check_placement

estimate_parasitics -global_routing
report_sram_clocks $build_dir/reports/sram_clocks_grt.rpt
stage_report 6_grt
save_stage 6_grt
write_global_route_segments $build_dir/6_grt.segments
