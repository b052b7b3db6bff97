source [file join [file dirname [info script]] lib.tcl]
load_stage $build_dir/2_floorplan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails, TopMetal1 and TopMetal2 straps, block pins on TopMetal2
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch $strap_pitch -offset [lindex $strap_offsets 0]
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch $strap_pitch -offset [lindex $strap_offsets 1]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grid: Metal5 stripes across the Metal4 supply pins (VDD!, VDDARRAY!, VSS!), up to TopMetal1.
# The 12 um pitch puts three VDD stripes over the periphery pins, which are only 39 um tall.
define_pdn_grid -name sram -macro -cells [join $sram_masters |] -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 1.8 -pitch 12.0 -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

save_stage 3_pdn
