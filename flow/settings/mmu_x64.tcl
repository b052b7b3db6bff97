# Layout settings of the wide-memory derivative: one 256x64 SRAM per TLB way, in the base's 4:1
# slot between the core and the interconnect, closed at 145 MHz

# Floorplan
# Outline: 4:1 at 53% starting utilization of the derivative's netlist, 169 rows of 3.78 um
set outline_aspect 4.0
set die_area {0 0 2615.76 653.94}
set core_margins {7.68 7.56}
set utilization_band {0.50 0.56}

# SRAM roles: each role's master, the instance names that it matches and their count. The
# SRAMs of a role are numbered in name order (way0 to way3).
set sram_roles {
  way  RM_IHPSG13_1P_256x64_c2_bm_bist *way_ram* 4
  walk RM_IHPSG13_1P_256x48_c2_bm_bist *         2
}

# SRAM rows along the long edges, pins facing the middle band, as in the base: ways 0 and 1 and
# walk cache 0 on the north edge, ways 2 and 3 and walk cache 1 on the south edge. Way 0 and way 2
# stand at the west edge, the other ways and the walk caches are packed from the east edge, so
# that the port gaps of 415 um lie between the ways, with the core ports at the middle of the TLB
# (run record "x64 floorplan"). Within a pack the SRAMs stand apart by the channel only.
set macro_channel 20.0
set macro_rows {
  {north 0.0 R0 {way0} {} {way1 walk0}}
  {south 0.0 MX {way2} {} {way3 walk1}}
}

# Keep-outs: rows clear of the pin edges and the sides
set pin_halo 7.56
set side_halo 2.88

# Pin regions: each edge's free span between two SRAMs (or the core's corner, "-"), less the inset.
# The north span must leave 200 um for the 190 core-port pins and their port logic.
set pin_regions {
  north {way0 way1 10.0}
  south {way2 way3 10.0}
  west  {way2 way0 10.0}
}
set north_gap_min 200.0

# Region unit: in the way-3 slice east of the gaps, clear of the capture flops, as tall as the
# band, as in the base. At the base's density the box is about 850 x 326 um, so it runs 65 um on
# past the slice.
set region_place {slice way3 way1}
set region_density 0.72
set capture_strip 30.24

# Power grid: TopMetal1 and TopMetal2 straps at the base's pitch, the offsets of the first from
# the core's west and south sides. The offsets centre the 35 TopMetal1 straps on the core's width
# (2,600.40 um) and the 9 TopMetal2 straps, which carry the supply pins at both ends, on its
# height (638.82 um).
set strap_pitch 75.6
set strap_offsets {15.0 17.01}

# Spare pools: a uniform grid over the band between the SRAM rows, as in the base, and two pools
# in each port gap at its quarter points. A gap is 415 um wide, so one pool at its centre would
# leave the gap's corners about 260 um away.
set spare_grid_area band
set spare_grid_columns 16
set spare_grid_rows 2
set spare_gap_pools 2

# The region clock gates' five own pools stand at the gates
set region_gate_pools 5
set region_gate_pool_cells {region_unit.g_region*.u_gate.*}

# A spare flop joins a clk leaf that no clock gate stands ahead of where one with room lies within
# 100 um, else the nearest leaf, as in the 2:1 derivative
set spare_flop_free_reach_um 100

# Wire estimates
# The platform gives Metal1 no capacitance, so every estimate prices a Metal1 wire at nothing. The
# global router runs clock leaves that reach registers on the signal layers, and along the TLB
# capture strips it took Metal1 for them, where the detailed router then took Metal3. Those leaves
# came out up to 0.17 ns later at sign-off than the skew stage had seen them, and the skew 5 ps
# over its 0.30 ns (run record "x64 layout"). Metal1 is priced as Metal2.
set metal1_capacitance 1.69121E-04

# Clock tree
# Each SRAM's clock pin moves to the tree net that feeds its own capture flops' clock gate, so
# that each way's SRAM and its capture flops part where that gate branches off
set sram_clock_plan parted

# Delay cells beside each SRAM's clock pin keep its lead over its capture flops within 0.3 ns,
# which leaves its address and data inputs the time they had
set sram_clock_lead 0.30

# Buffers stand up to 400 um apart, as in the base. At 700 um the tree of this netlist came out
# 0.36 ns apart, and the skew stage's one buffer for each early branch left 0.384 ns at sign-off.
# At 400 um the skew stage left 0.238 ns and sign-off 0.252 ns, with 14 levels and a mean
# insertion of 2.16 ns (run record "Walker pointer repair").
set cts_buffer_distance 400

# The region unit's group stays on while the tree is built: its box is shallow, so the tree's
# buffers find room beside it
set region_open_for_tree 0
