source [file join [file dirname [info script]] lib.tcl]
load_stage $build_dir/3_pdn.odb

set density 0.60
set setup_margin 0.25

# Sign-off extracts the slow corner with maximum RC, about a tenth above the flow's wire values
set slew_margin 20
set cap_margin 10

# First placement, for the chain order
global_placement -density $density
if {$::env(SCAN)} {
  source $flow_dir/scan_stitch.tcl
}

# Timed placement with the chains in
global_placement -skip_initial_place -timing_driven -virtual_cts -routability_driven -density $density

# Port buffers and electrical repair
estimate_parasitics -placement
buffer_ports
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
adopt_region_cells
detailed_placement
improve_placement

# Setup repair before the tree, with the margin that the 145 MHz speed grade will need
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
adopt_region_cells
detailed_placement
check_placement

estimate_parasitics -placement
stage_report 4_place
save_stage 4_place
write_verilog $build_dir/4_place.v
