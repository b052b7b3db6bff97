# The 2:1 derivative's second arrangement, for the floorplan study: three SRAM rows across the
# core. The tag row faces the data row across a way band of 180 um, the walk caches sit on the
# south edge, facing the walker band, and the core ports have the whole north edge.
source [file join [file dirname [info script]] mmu_2to1.tcl]

set macro_rows {
  {north 150.0  R0 {tag0 tag1}   {} {tag2 tag3}}
  {south 350.98 MX {data0 data1} {} {data2 data3}}
  {south 0.0    MX {walk0}       {} {walk1}}
}
set pin_regions {
  north {- - 726.0}
  south {walk0 walk1 10.0}
  west  {data0 tag0 10.0}
}

# Region unit in the walker band, clear of the walk caches' capture flops
set region_place {room 0.0 156.58 1851.96 343.1}
set region_density 0.65
