# The wide-memory derivative's second arrangement, for the floorplan study: the plan's rows, with
# ways 0 and 1 packed from the west edge, the walk caches at the east edge, and the port gaps
# between them
source [file join [file dirname [info script]] mmu_x64.tcl]

set macro_rows {
  {north 0.0 R0 {way0 way1} {} {walk0}}
  {south 0.0 MX {way2 way3} {} {walk1}}
}
set pin_regions {
  north {way1 walk0 10.0}
  south {way3 walk1 10.0}
  west  {way2 way0 10.0}
}
