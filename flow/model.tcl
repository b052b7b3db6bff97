source [file join [file dirname [info script]] lib.tcl]

# One corner a session: with several loaded, a view takes the slow corner's clock-to-output
set corner $::env(MODEL_CORNER)
load_stage $build_dir/$design.odb 1 [list $corner] as_written

# The model's arcs start at the pins themselves, so the ports' driving cell is taken off
set_drive 0 [all_inputs]

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_timing_model -corner $corner -library_name ${design}_$corner $build_dir/${design}_$corner.lib
