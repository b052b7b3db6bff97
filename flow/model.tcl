source [file join [file dirname [info script]] lib.tcl]

# One corner a session: with several loaded, a view takes the slow corner's clock-to-output
set corner $::env(MODEL_CORNER)

# The model's arcs must start at the pins themselves. A driving cell on the ports would be counted
# into every arc, the clock's included, and set_drive cannot undo it, so the model is written from
# a copy of the constraints without that line.
set channel [open $sdc_file]
set constraints [read $channel]
close $channel
set sdc_file $build_dir/${design}_model_$corner.sdc
if {![regsub -all -line {^set_driving_cell .*$} $constraints {} constraints]} {
  error "[file tail $::env(SDC_FILE)]: no set_driving_cell line to take out"
}
set channel [open $sdc_file w]
puts -nonewline $channel $constraints
close $channel

load_stage $build_dir/$design.odb 1 [list $corner] as_written
read_spef -corner $corner $build_dir/${design}_$corner.spef
write_timing_model -corner $corner -library_name ${design}_$corner $build_dir/${design}_$corner.lib
