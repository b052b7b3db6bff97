# Synthesis of the flat block at the slow corner
# Words: output folder, threads. CLK_PERIOD in the environment reaches the SDC.

lassign $argv out_dir threads
if {$out_dir eq ""} { set out_dir build/synth }
if {$threads eq ""} { set threads 4 }
set_thread_count $threads
file mkdir $out_dir

# Design description, by default the project's own
set description_file design.json
if {[info exists ::env(DESIGN_JSON)]} { set description_file $::env(DESIGN_JSON) }
set channel [open $description_file]
set description [read $channel]
close $channel
regexp {"top"\s*:\s*"([^"]+)"} $description -> top
regexp {"files"\s*:\s*\[([^\]]*)\]} $description -> listed
set rtl_files [regexp -all -inline {[^",\s]+} $listed]
regexp {"macros"\s*:\s*\[([^\]]*)\]} $description -> listed
set macros [regexp -all -inline {[^",\s]+} $listed]

# Libraries
# Standard cells come first, because the first library sets the units
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Wires from the technology, not from a wire load model
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Cell choice
# Scan flops are swapped in after the floorplan, so synthesis maps to their plain twins.
# Clock gates come only from the RTL wrapper. Latches, three-state and delay cells have no
# use in this design.
set_dont_use {
  sg13g2_sdf* sg13g2_dfrbp_2
  sg13g2_lgcp_1 sg13g2_slgcp_1
  sg13g2_dlh* sg13g2_dll* sg13g2_dlygate*
  sg13g2_ebufn* sg13g2_einvn* sg13g2_sighold
}
set_tie_cells -per_port -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Registers
# Every register keeps its RTL name and stored polarity, so that the sign-off comparison
# with the RTL and the equivalence proof can pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_n axi_rst_n}

# Design
read_rtl -top $top {*}$rtl_files
link_design $top

# Constraints
read_sdc -read_dir /opt/signoff constraints/mmu_func.sdc

# Clock gates
# An enable that is constant after synthesis would let a gate go, so every instantiated
# gate is held
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
puts "clock gates held: [llength $clock_gates]"
if {[llength $clock_gates]} { set_dont_touch $clock_gates }

# Build
synthesize -stages $out_dir/stages

# Results
write_netlist $out_dir/${top}_synth.v
write_hints $out_dir/hints
write_reference -findings $out_dir/reference.findings $out_dir/reference.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/design_rules.txt

# Timing of this netlist at both speed grades
foreach period {7.142 6.896} {
  set ::env(CLK_PERIOD) $period
  read_sdc -read_dir /opt/signoff constraints/mmu_func.sdc
  report_wns -digits 3 > $out_dir/wns_$period.txt
  report_tns -digits 3 >> $out_dir/wns_$period.txt
  report_checks -path_count 50 -digits 3 > $out_dir/paths_$period.txt
  report_checks -path_count 1000 -format end -digits 3 > $out_dir/endpoints_$period.txt
}
