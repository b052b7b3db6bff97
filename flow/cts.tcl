source [file join [file dirname [info script]] lib.tcl]
load_stage $build_dir/4_place.odb

# Clock tree within the kit's fanout limit of 8, which binds clock nets too.
# Buffers stand up to 400 um apart: at 160 um the tree needed 23 levels to cross the block.
set cluster_size 8
set buffer_distance 400
set max_skew 0.15
source $flow_dir/spares.tcl
prune_spare_flops
set spare_flops [detach_spare_flops]
clock_tree_synthesis -sink_clustering_size $cluster_size -distance_between_buffers $buffer_distance \
  -max_skew $max_skew -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
join_spare_flops $spare_flops
adopt_region_cells
detailed_placement

# Port delays count from the mean arrival at the registers, which the tree has only now set
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $sdc_file
free_test_controls
set_propagated_clock [all_clocks]

# SRAM clock pins against their capture flops.
# The tree balances an SRAM clock pin like any register, so some come out tens of ps late. The
# SRAM's own leaf buffer is taken out, which moves its clock pin one level up the tree. Where that
# leaves less than the lead of 50 ps, which covers what later repairs move, the capture flops get
# one more buffer on their leaf nets instead.
lead_sram_clocks
adopt_region_cells
detailed_placement
estimate_parasitics -placement
delay_late_captures 0.05 -placement
adopt_region_cells
detailed_placement
estimate_parasitics -placement
report_sram_clocks $build_dir/reports/sram_clocks_tree.rpt

# Setup with the same margin as at placement, then hold with a margin for the SRAM inputs
set setup_margin 0.25
set hold_margin 0.10
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
adopt_region_cells
detailed_placement
check_placement

estimate_parasitics -placement
report_sram_clocks $build_dir/reports/sram_clocks.rpt
report_cts -out_file $build_dir/reports/cts.rpt
report_clock_skew
report_clock_latency
stage_report 5_cts
save_stage 5_cts
