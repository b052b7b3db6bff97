# Layout settings of the 2:1 derivative: the same netlist in a 2:1 outline, core to the north and
# interconnect to the south, closed at 145 MHz

# Floorplan
# Outline: 2:1 at 53% starting utilization of the frozen netlist, 243 rows of 3.78 um
set outline_aspect 2.0
set die_area {0 0 1867.32 933.66}
set core_margins {7.68 7.56}
set utilization_band {0.50 0.56}

# SRAM roles: each role's master, the instance names that it matches and their count. The
# SRAMs of a role are numbered in name order (tag0 to tag3).
set sram_roles {
  tag  RM_IHPSG13_1P_256x32_c2_bm_bist *tag*  4
  data RM_IHPSG13_1P_256x32_c2_bm_bist *data* 4
  walk RM_IHPSG13_1P_256x48_c2_bm_bist *      2
}

# SRAMs in two way columns against the west and east edges, each way's tag facing its data
# across a band of 211.71 um: ways 0 and 1 in the west column, ways 2 and 3 in the east one. The
# data SRAM of the upper way and the tag SRAM of the lower way stand back to back, 20 um apart.
# The walk caches face each other across a band of 200 um at the foot of the middle column, next
# to the walker and the AXI pins: at 100 um the walker's registers crowded into that band and the
# tree reached them round the upper walk cache. Rows give their core edge, the distance of their
# outer side from that edge, the orientation, and the SRAMs packed from the west edge, about the
# middle and from the east edge.
set macro_channel 20.0
set macro_rows {
  {north 0.0    R0 {tag0}  {}      {tag2}}
  {north 330.49 MX {data0} {}      {data2}}
  {south 330.49 R0 {tag1}  {}      {tag3}}
  {south 318.78 R0 {}      {walk0} {}}
  {south 0.0    MX {data1} {walk1} {data3}}
}

# Keep-outs: rows clear of the pin edges and the sides
set pin_halo 7.56
set side_halo 2.88

# Pin regions: each edge's span between two bounds (an SRAM, the core's corner "-", or a distance
# along the core's edge), less the inset. The core ports take the west part of the 1,019 um between
# the tag SRAMs, above the port logic and beside the region unit; the AXI pins the span between
# the west column and the walk caches; clocks, resets and scan the lower way band, which reaches
# the west edge.
set pin_regions {
  north {tag0 752.0 10.0}
  south {data1 walk1 10.0}
  west  {data1 tag1 10.0}
}
set north_gap_min 200.0

# Region unit: a box in the east part of the middle column, from 12.44 um above the upper walk
# cache (318.78 + 118.78) up to the core's top less the pin halo, and from 740 um (east of the
# port logic) to the east column's channel (1,851.96 - 416.64 - 20). At a density of 0.65 the box
# is 666 x 461 um, against 832 x 333 um in the base, so that an address bit reaches the 48
# comparators over a shorter span. At 0.72 the tree's buffers found no room near its registers.
set region_place {room 740.0 450.0 1415.32 910.98}
set region_density 0.65
set capture_strip 30.24

# Power grid: TopMetal1 and TopMetal2 straps, the offsets of the first from the core's west and
# south sides. The pitch is the base's, since the derivative draws the same current over the same
# core area. The offsets centre the 25 TopMetal1 straps on the core's width (1,851.96 um) and the
# 12 TopMetal2 straps, which carry the supply pins at both ends, on its height (918.54 um).
set strap_pitch 75.6
set strap_offsets {18.78 43.47}

# Spare pools: a uniform grid over the whole core, each pool moved off the SRAMs to the nearest
# free rows, one pool in each port gap. The grid spans the SRAMs too, so 8 x 4 pools would stand
# 231.5 x 229.6 um apart, and a cell's centre would already be 230.5 um from the nearest; 8 x 5
# brings that to 207.6 um, with 40 grid pools against the base's 32.
set spare_grid_area core
set spare_grid_columns 8
set spare_grid_rows 5
set spare_gap_pools 1

# The region clock gates' five own pools stand at the regions' registers: placement leaves the 24
# gates at the box's north-west corner, and the tree builder moves each to its registers, 300 um
# away
set region_gate_pools 5
set region_gate_pool_cells {region_unit.g_region*}

# A spare flop joins a clk leaf that no clock gate stands ahead of where one with room lies within
# 100 um, else the nearest leaf as in the base (design review R29). At 100 um 7 of the 37 flops
# find one with no cost in skew, at 200 um 15, but the skew stage then needs 334 delay buffers.
set spare_flop_free_reach_um 100

# Clock tree
# Each SRAM's clock pin moves to the tree net that feeds its capture flops' clock gate, so that the
# SRAM and its capture flops part where the gate branches off, and the SRAM leads them by the gate
# and the levels below it
set sram_clock_plan parted

# Delay cells beside each SRAM's clock pin keep its lead over its capture flops within 0.3 ns,
# which leaves its address and data inputs the time they had
set sram_clock_lead 0.30

# Buffers stand up to 400 um apart, as in the base
set cts_buffer_distance 400

# The region unit's box is deep, so its group is taken off while the tree is built and the tree's
# buffers inside the box join it
set region_open_for_tree 1
