source [file join [file dirname [info script]] lib.tcl]

# Register skew at the slow corner alone: with the fast corner loaded too, the same tree read
# 40 ps less spread, and sign-off times one corner at a time
load_stage $build_dir/5_cts.odb 1 {slow}

# Clock wires are judged on a trial global route, with arrivals midway between early and late as
# sign-off takes them. At the tree stage the placement estimate read the spread 60 to 90 ps off the
# extracted one, while this estimate came within 15 ps of sign-off's. The routing stage routes again.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route
estimate_parasitics -global_routing

# Aim 70 ps under the specification's 0.30 ns, for what detailed routing and extraction move
set skew_aim 0.23
delay_early_branches $skew_aim -global_routing
adopt_region_cells
detailed_placement
check_placement

estimate_parasitics -placement
stage_report 5_skew
save_stage 5_skew
