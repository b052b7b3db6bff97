# Bad input for the floorplan's north gap stop: the derivative with the four tag SRAMs in a row on
# the north edge, which leaves 125 um between TAG1 and TAG2 for the core ports
source [file join [file dirname [info script]] .. .. flow settings mmu_2to1.tcl]

set macro_rows {
  {north 0.0    R0 {tag0 tag1}   {} {tag2 tag3}}
  {south 350.98 MX {data0 data1} {} {data2 data3}}
  {south 0.0    MX {walk0}       {} {walk1}}
}
set pin_regions {
  north {tag1 tag2 10.0}
  south {walk0 walk1 10.0}
  west  {data0 tag0 10.0}
}
set region_place {room 0.0 156.58 1851.96 343.1}
