# Netlist of one stage for the workload simulation of the power estimate
source [file join [file dirname [info script]] lib.tcl]

read_corner_libraries {typ}
read_db $::env(POWER_DB)
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $::env(POWER_NETLIST)
