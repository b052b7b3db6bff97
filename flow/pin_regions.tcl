# Pin region spans of the layout settings, shared by the floorplan and its check. The caller
# gives the core's sides (core_lx, core_ly, core_ux, core_uy) and the SRAM sides by role
# (sram_west, sram_east, sram_south, sram_north).

# A bound is an SRAM's side, the core's corner ("-") or a distance along the core's edge in microns
proc span_bound {bound corner origin side} {
  if {$bound eq "-"} {
    return $corner
  }
  if {[string is double -strict $bound]} {
    return [expr {$origin + $bound}]
  }
  return [sram_$side $bound]
}

# Span of an edge between two bounds: x along the north and south edges, y along the west edge
proc edge_span {edge from to} {
  global core_lx core_ly core_ux core_uy
  switch $edge {
    north - south {
      return [list [span_bound $from $core_lx $core_lx east] [span_bound $to $core_ux $core_lx west]]
    }
    west {
      return [list [span_bound $from $core_ly $core_ly north] [span_bound $to $core_uy $core_ly south]]
    }
  }
  error "no pin region on the $edge edge"
}
