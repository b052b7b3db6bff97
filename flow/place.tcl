source [file join [file dirname [info script]] lib.tcl]
load_stage $build_dir/3_pdn.odb

set density 0.60
set setup_margin 0.25

# Margins for the detours that routing adds to the placement's wire estimates
set slew_margin 20
set cap_margin 10

# First placement, for the chain order
global_placement -density $density
if {$::env(SCAN)} {
  source $flow_dir/scan_stitch.tcl
}

# The timed placement's own repair buffers constant nets, so every constant pin gets its own tie
# cell first, and the tie nets stay out of that repair. Electrical repair then merges near ties.
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO

# Spare pools go in after the tie repair, which would give every tied spare input its own tie cell,
# before the control trees, so that the reset tree takes the spare flops, and before the timed
# placement and the repairs, so that both see them
source $flow_dir/spares.tcl
if {$::env(SPARES)} {
  insert_spare_pools [reset_root_net core_reset]
}

# Resets and test controls: planned trees on the placed loads
foreach {label net} [control_nets] {
  build_control_tree $net $label
}
if {$::env(SPARES)} {
  keep_spare_pools
}
keep_tie_nets

# Timed placement with the chains in
global_placement -skip_initial_place -timing_driven -virtual_cts -routability_driven -density $density

# Port buffers and electrical repair
estimate_parasitics -placement
buffer_ports
keep_tie_nets 0
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
adopt_region_cells
detailed_placement
improve_placement

# Setup repair before the tree, with the margin that the 145 MHz speed grade will need. Its
# rebuffering can leave some loads of an input port on the port's own net, so each such port gets
# its buffer back.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
restore_port_buffers
adopt_region_cells
detailed_placement

# Faults that stop the flow here: illegal cells or macros, supplies left open, unconstrained ends
check_placement
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [[$inst getBBox] getBox]
  if {![$core contains $box] || [$box xMin] % 5 || [$box yMin] % 5 || ![$inst isFixed]} {
    error "macro [$inst getName] is off the core, off the 5 nm grid or not fixed"
  }
  foreach other [$block getInsts] {
    if {$other ne $inst && [[$other getMaster] isBlock] && [$box overlaps [[$other getBBox] getBox]]} {
      error "macro [$inst getName] overlaps [$other getName]"
    }
  }
}
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  error "$open_supplies supply pins are unconnected"
}
check_power_grid -net VDD
check_power_grid -net VSS
with_output_to_variable unconstrained { check_setup -unconstrained_endpoints }
if {[regexp {There are (\d+) unconstrained endpoints} $unconstrained -> count]} {
  error "$count endpoints are unconstrained"
}

estimate_parasitics -placement
stage_report 4_place
save_stage 4_place
write_verilog $build_dir/4_place.v
