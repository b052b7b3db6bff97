source [file join [file dirname [info script]] lib.tcl]
load_stage $build_dir/4_place.odb

# Clock tree within the kit's fanout limit of 8, which binds clock nets too, with the settings'
# distance between buffers
set cluster_size 8
set max_skew 0.15
source $flow_dir/spares.tcl
prune_spare_flops
set spare_flops [detach_spare_flops]

# The tree builder places its buffers clear of the region unit's group, so in a deep box they land
# outside it, up to half the box away from their registers. Where the settings open the region
# for the tree, the group is taken off while the tree is built and put back after it, and the
# buffers inside the box join it with the region's other new cells.
if {$region_open_for_tree} {
  set region_members [close_region_group]
}
clock_tree_synthesis -sink_clustering_size $cluster_size -distance_between_buffers $cts_buffer_distance \
  -max_skew $max_skew -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
if {$region_open_for_tree} {
  open_region_group $region_members
}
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
# settings' plan moves each SRAM's clock pin up the tree: one level, by taking out its own leaf
# buffer (leaf), or to where it parts from its capture flops (parted). Where that leaves less than
# the lead of 50 ps, which covers what later repairs move, the capture flops get one more buffer
# on their leaf nets instead.
switch $sram_clock_plan {
  leaf { lead_sram_clocks }
  parted {
    part_sram_clocks
    adopt_region_cells
    detailed_placement
    trim_sram_leads $sram_clock_lead -placement
  }
  default { error "sram_clock_plan: '$sram_clock_plan' is neither leaf nor parted" }
}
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
