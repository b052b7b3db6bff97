source [file join [file dirname [info script]] lib.tcl]
load_stage $build_dir/9_fill.odb 1 {slow fast} as_written

# Database, DEF and netlist before extraction, which drops the router's patches
write_db $build_dir/$design.odb
write_def $build_dir/$design.def
write_verilog -remove_cells {sg13g2_fill_*} $build_dir/$design.v
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_*} $build_dir/${design}_pg.v
write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
write_pin_placement $build_dir/$design.pins
write_sdc $build_dir/$design.sdc

# Parasitics and the final timing, from the SPEF that is handed off
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/$design.spef
read_spef $build_dir/$design.spef
stage_report final
report_sram_clocks $build_dir/reports/sram_clocks_final.rpt
report_clock_skew
