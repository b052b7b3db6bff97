# Layout settings of the base: the 4:1 outline between the core and the interconnect

# Floorplan
# Outline fixed at RTL freeze: 4:1, from the frozen netlist at 53% starting utilization, whole rows
set outline_aspect 4.0
set die_area {0 0 2646.0 661.5}
set core_margins {7.68 7.56}
set utilization_band {0.50 0.56}

# SRAM roles: each role's master, the instance names that it matches and their count. The
# SRAMs of a role are numbered in name order (tag0 to tag3).
set sram_roles {
  tag  RM_IHPSG13_1P_256x32_c2_bm_bist *tag*  4
  data RM_IHPSG13_1P_256x32_c2_bm_bist *data* 4
  walk RM_IHPSG13_1P_256x48_c2_bm_bist *      2
}

# SRAM rows along the long edges, pins facing the middle band. Each row gives its core edge, the
# distance of its outer side from that edge, the orientation, and the SRAMs packed from the west
# edge, about the middle and from the east edge. Within a pack the SRAMs stand apart by the
# channel only, and the rest of the width goes to the port gap.
set macro_channel 20.0
set macro_rows {
  {north 0.0 R0 {tag0 tag1} {} {tag2 tag3 walk0}}
  {south 0.0 MX {data0 data1} {} {data2 data3 walk1}}
}

# Keep-outs: rows clear of the pin edges and the sides
set pin_halo 7.56
set side_halo 2.88

# Pin regions: each edge's free span between two SRAMs (or the core's corner, "-"), less the inset.
# The north span must leave 200 um for the 190 core-port pins and their port logic.
set pin_regions {
  north {tag1 tag2 10.0}
  south {data1 data2 10.0}
  west  {data0 tag0 10.0}
}
set north_gap_min 200.0

# Region unit: in the way-2 slice beside the south gap, clear of the capture flops, square where
# the band is tall enough, else as tall as the band
set region_place {slice data2 tag2}
set region_density 0.72
set capture_strip 30.24

# Power grid: TopMetal1 and TopMetal2 straps, the offsets of the first from the core's west and
# south sides
set strap_pitch 75.6
set strap_offsets {13.6 13.6}

# Spare pools: a uniform grid over the band between the SRAM rows, one pool in each port gap
set spare_grid_area band
set spare_grid_columns 16
set spare_grid_rows 2
set spare_gap_pools 1

# Clock tree
# Each SRAM's own leaf buffer is taken out, which clocks it one level ahead of its capture flops
set sram_clock_plan leaf

# Buffers stand up to 400 um apart: at 160 um the tree needed 23 levels to cross the block
set cts_buffer_distance 400

# The region unit's group stays on while the tree is built: its box is shallow, so the tree's
# buffers find room beside it
set region_open_for_tree 0

# The region clock gates' five own pools stand at the gates
set region_gate_pools 5
set region_gate_pool_cells {region_unit.g_region*.u_gate.*}

# Spare flops join the nearest clk leaf with room, gated or not
set spare_flop_free_reach_um 0
