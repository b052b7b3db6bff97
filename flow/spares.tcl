# Spare-cell pools for metal-only fixes

# Content of every pool: cell and count
set spare_pool_content {
  sg13g2_nand2_2    2
  sg13g2_nor2_2     2
  sg13g2_inv_2      2
  sg13g2_nand3_1    1
  sg13g2_a21oi_1    1
  sg13g2_o21ai_1    1
  sg13g2_a22oi_1    1
  sg13g2_mux2_1     1
  sg13g2_xnor2_1    1
  sg13g2_buf_4      1
  sg13g2_sdfrbpq_1  1
}
set spare_tie_cell sg13g2_tielo
set spare_tie_fanout 8

# Uniform grid, as the layout settings give it (spare_grid_area, spare_grid_columns and
# spare_grid_rows), spare_gap_pools pools spread evenly across each port gap, and extra pools at the cells of the control units,
# placed after the first global placement. The region unit's clock gates get pools of their own:
# a fix of a region's write enable, like the region lock of release 1.2, needs about two gates
# beside each of the 24 gates, and the unit's other pools sit at its comparators, over 230 um away.
set spare_unit_pools [list \
  config_unit.*            2 \
  walker.*                 2 \
  arbiter.*                1 \
  region_unit.*            2 \
  respond.*                1 \
  $region_gate_pool_cells  $region_gate_pools]

# Largest Manhattan distance from any logic cell to the nearest pool of each cell type, and for
# the spare flop from any register
set spare_reach_limit_um 230.0

# The spare flop stays only in pools beside registers, where the clock tree runs anyway, and in as
# few others as the flop's reach needs. Every pool gets one at first, and the others are taken out
# once the timed placement has put the registers where they stay. The margin covers the moves of
# the later repairs.
set spare_flop_cell sg13g2_sdfrbpq_1
set spare_flop_beside_um 25.0
set spare_flop_margin_um 20.0

proc is_spare {inst} { return [string match spare_pool* [$inst getName]] }

# Macro row boxes of the layout: the band between the rows and the widest gap in each row
proc spare_band {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set south_top [$core yMin]
  set north_bottom [$core yMax]
  set north {}
  set south {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] > $middle} {
      set north_bottom [expr {min($north_bottom, [$box yMin])}]
      lappend north [list [$box xMin] [$box xMax]]
    } else {
      set south_top [expr {max($south_top, [$box yMax])}]
      lappend south [list [$box xMin] [$box xMax]]
    }
  }
  set gaps {}
  foreach {row y0 y1} [list $north $north_bottom [$core yMax] $south [$core yMin] $south_top] {
    set edge [$core xMin]
    set widest {0 0}
    foreach span [lsort -integer -index 0 $row] {
      if {[lindex $span 0] - $edge > [lindex $widest 1] - [lindex $widest 0]} {
        set widest [list $edge [lindex $span 0]]
      }
      set edge [expr {max($edge, [lindex $span 1])}]
    }
    if {[$core xMax] - $edge > [lindex $widest 1] - [lindex $widest 0]} {
      set widest [list $edge [$core xMax]]
    }
    lappend gaps [list [lindex $widest 0] $y0 [lindex $widest 1] $y1]
  }
  return [list [list [$core xMin] $south_top [$core xMax] $north_bottom] $gaps]
}

# The whole core, where pools on an SRAM move to the nearest free rows, and a gap box of the
# macro row's height at each edge's core-port or AXI pins, across the pins' span
proc spare_core {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set depth [dbu 118.78]
  set gaps {}
  foreach {edge ports} {north {if_* ls_*} south {m_axi_*}} {
    set xs {}
    foreach bterm [$block getBTerms] {
      foreach pattern $ports {
        if {![string match $pattern [$bterm getName]]} continue
        foreach pin [$bterm getBPins] {
          lappend xs [[$pin getBBox] xMin]
        }
      }
    }
    if {![llength $xs]} {
      error "spare pools: no pins on the $edge edge to put its gap pool by"
    }
    set y0 [expr {$edge eq "north" ? [$core yMax] - $depth : [$core yMin]}]
    lappend gaps [list [tcl::mathfunc::min {*}$xs] $y0 [tcl::mathfunc::max {*}$xs] [expr {$y0 + $depth}]]
  }
  return [list [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] $gaps]
}

# Pool targets in microns: {label x y}
proc spare_targets {} {
  global spare_grid_area spare_grid_columns spare_grid_rows spare_gap_pools spare_unit_pools
  switch $spare_grid_area {
    band { lassign [spare_band] band gaps }
    core { lassign [spare_core] band gaps }
    default { error "spare_grid_area: '$spare_grid_area' is neither band nor core" }
  }
  lassign [lmap value $band { um $value }] lx ly ux uy
  set targets {}
  for {set row 0} {$row < $spare_grid_rows} {incr row} {
    for {set column 0} {$column < $spare_grid_columns} {incr column} {
      lappend targets [list grid [expr {$lx + ($column + 0.5) * ($ux - $lx) / $spare_grid_columns}] \
        [expr {$ly + ($row + 0.5) * ($uy - $ly) / $spare_grid_rows}]]
    }
  }
  foreach gap $gaps {
    lassign [lmap value $gap { um $value }] gx0 gy0 gx1 gy1
    for {set pool 0} {$pool < $spare_gap_pools} {incr pool} {
      lappend targets [list gap [expr {$gx0 + ($pool + 0.5) * ($gx1 - $gx0) / $spare_gap_pools}] [expr {($gy0 + $gy1) / 2}]]
    }
  }

  # Control units: the unit's cells split into equal parts across x, a pool at the centre of each
  set block [ord::get_db_block]
  foreach {unit pools} $spare_unit_pools {
    set places {}
    foreach inst [$block getInsts] {
      if {[string match $unit [$inst getName]] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend places [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
          [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
      }
    }
    if {[llength $places] < $pools} {
      error "spare pools: unit $unit has [llength $places] placed cells"
    }
    set places [lsort -real -index 0 $places]
    for {set part 0} {$part < $pools} {incr part} {
      set first [expr {$part * [llength $places] / $pools}]
      set last [expr {($part + 1) * [llength $places] / $pools - 1}]
      set share [lrange $places $first $last]
      set x [expr {[tcl::mathop::+ {*}[lmap place $share { lindex $place 0 }]] / [llength $share]}]
      set y [expr {[tcl::mathop::+ {*}[lmap place $share { lindex $place 1 }]] / [llength $share]}]
      lappend targets [list $unit $x $y]
    }
  }
  return $targets
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && [$master findMTerm CLK] ne "NULL" && ![is_spare $inst] &&
                ![string match *lgcp* [$master getName]]}]
}

# Pools that keep the spare flop, from the placed registers and the pools' centres
proc spare_flop_pools {} {
  global spare_flop_beside_um spare_flop_margin_um spare_reach_limit_um
  set registers {}
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    if {[is_register $inst]} {
      lappend registers [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    } elseif {[regexp {^(spare_pool\d+)_} [$inst getName] -> pool]} {
      dict lappend boxes $pool [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set centres {}
  dict for {pool members} $boxes {
    set lx [tcl::mathfunc::min {*}[lmap box $members { lindex $box 0 }]]
    set ly [tcl::mathfunc::min {*}[lmap box $members { lindex $box 1 }]]
    set ux [tcl::mathfunc::max {*}[lmap box $members { lindex $box 2 }]]
    set uy [tcl::mathfunc::max {*}[lmap box $members { lindex $box 3 }]]
    dict set centres $pool [list [um [expr {($lx + $ux) / 2}]] [um [expr {($ly + $uy) / 2}]]]
  }
  set chosen {}
  dict for {pool centre} $centres {
    lassign $centre px py
    foreach {x y} $registers {
      if {abs($x - $px) + abs($y - $py) <= $spare_flop_beside_um} {
        lappend chosen $pool
        break
      }
    }
  }

  # Registers still out of reach take the nearest pool that would reach them
  set reach [expr {$spare_reach_limit_um - $spare_flop_margin_um}]
  foreach {x y} $registers {
    set nearest Inf
    set nearest_pool ""
    dict for {pool centre} $centres {
      lassign $centre px py
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$pool in $chosen && $distance <= $reach} {
        set nearest_pool ""
        break
      }
      if {$distance < $nearest} {
        set nearest $distance
        set nearest_pool $pool
      }
    }
    if {$nearest_pool ne ""} {
      lappend chosen $nearest_pool
    }
  }
  return [lsort -unique $chosen]
}

# The spare flops of the other pools go, with their pins' nets
proc prune_spare_flops {} {
  global spare_flop_cell
  set keep [spare_flop_pools]
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $spare_flop_cell || ![regexp {^(spare_pool\d+)_} [$inst getName] -> pool]} continue
    if {$pool in $keep} continue
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set held [$net isDoNotTouch]
      $net setDoNotTouch 0
      $iterm disconnect
      $net setDoNotTouch $held
    }
    odb::dbInst_destroy $inst
    incr removed
  }
  puts "spare pools: spare flops kept in [llength $keep] pools, $removed taken out"
}

# The pool's cells in two rows of nearly equal width, widest first: {row {master name} ...}
proc spare_pool_rows {pool} {
  global spare_pool_content spare_tie_cell spare_tie_fanout
  set db [ord::get_db]
  set cells {}
  set tie_pins 0
  foreach {cell count} $spare_pool_content {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      error "spare pools: no cell $cell in the library"
    }
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list $master ${pool}_[regsub {^sg13g2_} $cell {}]_$index]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ni {CLK RESET_B}} {
          incr tie_pins
        }
      }
    }
  }
  set ties [expr {($tie_pins + $spare_tie_fanout - 1) / $spare_tie_fanout}]
  for {set index 0} {$index < $ties} {incr index} {
    lappend cells [list [$db findMaster $spare_tie_cell] ${pool}_tie_$index]
  }
  set cells [lsort -decreasing -integer -command {apply {{a b} {
    expr {[[lindex $a 0] getWidth] - [[lindex $b 0] getWidth]}
  }}} $cells]
  set rows {{} {}}
  set widths {0 0}
  foreach cell $cells {
    set row [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
    lset rows $row [concat [lindex $rows $row] [list $cell]]
    lset widths $row [expr {[lindex $widths $row] + [[lindex $cell 0] getWidth]}]
  }
  return [list $rows [tcl::mathfunc::max {*}$widths]]
}

# Lower-left corner of a free two-row box nearest a target, on the site grid
proc spare_pool_place {x y width taken} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getSpacing] [$row getOrient]]
  }
  set obstacles $taken
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIXED LOCKED FIRM COVER} && ![is_spare $inst]} {
      set box [$inst getBBox]
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set target_x [dbu $x]
  set target_y [dbu $y]

  # Row pairs, nearest the target first: {y distance, lower row, x span shared with the row above}
  set pairs {}
  foreach lower $rows {
    lassign $lower lx ly ux uy site orient
    foreach upper $rows {
      if {[lindex $upper 1] != $uy} continue
      set span_lx [expr {max($lx, [lindex $upper 0])}]
      set span_ux [expr {min($ux, [lindex $upper 2])}]
      if {$span_ux - $span_lx < $width} continue
      lappend pairs [list [expr {abs($uy - $target_y)}] $lower [lindex $upper 5] $span_lx $span_ux]
    }
  }
  set best {}
  set best_distance {}
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair y_distance lower upper_orient span_lx span_ux
    if {$best_distance ne "" && $y_distance >= $best_distance} break
    lassign $lower lx ly ux uy site orient
    set height [expr {$uy - $ly}]
    set start [expr {$span_lx + (($target_x - $width / 2 - $span_lx) / $site) * $site}]
    for {set step 0} {1} {incr step} {
      if {$best_distance ne "" && $y_distance + $step * $site >= $best_distance} break
      set inside 0
      foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        if {$candidate < $span_lx || $candidate + $width > $span_ux} continue
        set inside 1
        set box [list $candidate $ly [expr {$candidate + $width}] [expr {$uy + $height}]]
        set clear 1
        foreach obstacle $obstacles {
          if {[lindex $box 0] < [lindex $obstacle 2] && [lindex $box 2] > [lindex $obstacle 0] &&
              [lindex $box 1] < [lindex $obstacle 3] && [lindex $box 3] > [lindex $obstacle 1]} {
            set clear 0
            break
          }
        }
        if {!$clear} continue
        set distance [expr {abs($candidate + $width / 2 - $target_x) + $y_distance}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best [list $candidate $ly $orient $upper_orient $box]
          set best_distance $distance
        }
      }
      if {!$inside && $start - $step * $site < $span_lx && $start + $step * $site + $width > $span_ux} break
    }
  }
  if {![llength $best]} {
    error [format "spare pools: no free place near (%.1f, %.1f)" $x $y]
  }
  return $best
}

# Pools placed as fixed cells, inputs tied low in groups of the tie cell's fanout, outputs open.
# The flop's reset pin joins the core reset, so that the reset tree takes it as a load, and a fix
# needs no new branch of that tree (its buffers drive eight loads, the kit's limit, and could not
# take one more). Its clock pin joins clk until the clock tree is built, see join_spare_flops.
# Its D, SCD and SCE are tied, which holds Q at 0. The flops stay free of dont_touch until the
# reset tree is built, see keep_spare_pools.
proc insert_spare_pools {reset_net} {
  global spare_tie_cell spare_tie_fanout
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm clk] getNet]
  set reset_net [sta::sta_to_db_net $reset_net]
  set taken {}
  set pool_index 0
  set cell_count 0
  foreach target [spare_targets] {
    lassign $target label x y
    set pool [format "spare_pool%02d" $pool_index]
    lassign [spare_pool_rows $pool] rows width
    lassign [spare_pool_place $x $y $width $taken] x0 y0 lower_orient upper_orient box
    lappend taken $box
    set row_height [expr {[lindex $box 3] - [lindex $box 1]}]
    set row_height [expr {$row_height / 2}]

    set tie_pins {}
    set ties {}
    set pool_cells {}
    set pool_nets {}
    foreach row {0 1} orient [list $lower_orient $upper_orient] {
      set x $x0
      foreach cell [lindex $rows $row] {
        lassign $cell master name
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x [expr {$y0 + $row * $row_height}]
        $inst setPlacementStatus FIRM
        lappend pool_cells $inst
        set x [expr {$x + [$master getWidth]}]
        incr cell_count
        if {[$master getName] eq $spare_tie_cell} {
          lappend ties $inst
          continue
        }
        foreach iterm [$inst getITerms] {
          if {[$iterm getSigType] ni {SIGNAL CLOCK} || ![$iterm isInputSignal]} continue
          set pin [[$iterm getMTerm] getName]
          if {$pin eq "CLK"} {
            $iterm connect $clock_net
          } elseif {$pin eq "RESET_B"} {
            $iterm connect $reset_net
          } else {
            lappend tie_pins $iterm
          }
        }
      }
    }
    foreach tie $ties {
      set net [odb::dbNet_create $block [regsub {_tie_} [$tie getName] {_low_}]]
      lappend pool_nets $net
      foreach iterm [$tie getITerms] {
        if {[$iterm getSigType] eq "SIGNAL"} {
          $iterm connect $net
        }
      }
      foreach iterm [lrange $tie_pins 0 [expr {$spare_tie_fanout - 1}]] {
        $iterm connect $net
      }
      set tie_pins [lrange $tie_pins $spare_tie_fanout end]
    }
    foreach inst $pool_cells {
      if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
      }
    }
    foreach net $pool_nets {
      $net setDoNotTouch 1
    }
    puts [format "spare pools: %s (%s) at (%.1f, %.1f) for a target at (%.1f, %.1f)" $pool $label \
      [um $x0] [um $y0] [lindex $target 1] [lindex $target 2]]
    incr pool_index
  }
  global_connect
  puts "spare pools: $pool_index pools, $cell_count cells with their tie cells"
}

# The spare flops stay off the tree builder's sinks. As sinks they drew branches of their own out
# to the pools, 87 buffers for 42 flops, which toggled every cycle and set both ends of the skew.
# Once the tree is built, each flop joins the nearest leaf net of the clk tree that has room for
# one more load, so the flop sits on a branch that runs there anyway. Most such leaves are behind
# a clock gate, so a fix that needs the flop on another clock moves its clock pin to that net.
proc detach_spare_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_spare $inst] || ![[$inst getMaster] isSequential]} continue
    set clock_pin [$inst findITerm CLK]
    $inst setDoNotTouch 0
    if {[$clock_pin getNet] ne "NULL"} {
      $clock_pin disconnect
    }
    lappend flops $inst
  }
  puts "spare pools: [llength $flops] flops taken off clk for the tree"
  return $flops
}

# Leaf nets of the clk tree (clock_tree_nets) that drive register clock pins:
# {net load_count {x y ...}} with the driver's and loads' locations
proc clock_leaf_nets {} {
  set block [ord::get_db_block]
  lassign [clock_tree_nets] children sinks
  set leaves {}
  dict for {name pins} $sinks {
    set registers [lmap pin $pins { expr {[is_spare [$block findInst [string range $pin 0 end-4]]] ? [continue] : $pin} }]
    set net [$block findNet $name]
    if {![llength $registers] || [llength [$net getBTerms]]} continue
    set loads 0
    set points {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    lappend leaves [list $net $loads $points]
  }
  return $leaves
}

# Each spare flop joins the nearest leaf net with room. Where the settings give a reach
# (spare_flop_free_reach_um, 0 for none), a leaf that no clock gate stands ahead of is taken
# first if one with room lies within that reach of the flop, so that a fix finds a clock that runs.
proc join_spare_flops {flops} {
  global spare_flop_free_reach_um
  set max_loads 8
  set leaves [clock_leaf_nets]
  set free_reach [dbu $spare_flop_free_reach_um]
  set gated {}
  foreach leaf $leaves {
    dict set gated [lindex $leaf 0] [expr {$free_reach > 0 ? [lindex [clock_path_nets [lindex $leaf 0]] 1] : 1}]
  }
  set total 0
  set longest 0
  set on_free 0
  foreach inst $flops {
    set clock_pin [$inst findITerm CLK]
    set box [$inst getBBox]
    set fx [expr {([$box xMin] + [$box xMax]) / 2}]
    set fy [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    set best_free ""
    set best_free_distance 0
    foreach leaf $leaves {
      lassign $leaf net loads points
      if {$loads >= $max_loads} continue
      foreach {x y} $points {
        set distance [expr {abs($x - $fx) + abs($y - $fy)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
        if {![dict get $gated $net] && $distance <= $free_reach && ($best_free eq "" || $distance < $best_free_distance)} {
          set best_free $leaf
          set best_free_distance $distance
        }
      }
    }
    if {$best_free ne ""} {
      set best $best_free
      set best_distance $best_free_distance
    }
    if {$best ne "" && ![dict get $gated [lindex $best 0]]} {
      incr on_free
    }
    if {$best eq ""} {
      error "spare pools: no clk leaf net with room for [$inst getName]"
    }
    $clock_pin connect [lindex $best 0]
    $inst setDoNotTouch 1
    set index [lsearch -exact -index 0 $leaves [lindex $best 0]]
    lset leaves $index 1 [expr {[lindex $best 1] + 1}]
    set total [expr {$total + $best_distance}]
    set longest [expr {max($longest, $best_distance)}]
  }
  puts [format "spare pools: %d flops joined to clk leaf nets, %.1f um from the nearest pin at most, %.1f um on average" \
    [llength $flops] [um $longest] [expr {[llength $flops] ? [um $total] / [llength $flops] : 0}]]
  if {$free_reach > 0} {
    puts [format "spare pools: %d flops on leaves without a clock gate ahead, within %.0f um, %d on gated leaves" \
      $on_free $spare_flop_free_reach_um [expr {[llength $flops] - $on_free}]]
  }
}

proc keep_spare_pools {} {
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_spare $inst] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
  puts "spare pools: $kept flops marked dont_touch"
}

# Placed cells with the pools apart, since spares never count toward the planned size. Fill and
# decap cells are left out.
proc report_placed_cells {file} {
  global spare_tie_cell
  set logic 0
  set spares 0
  set ties 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^sg13g2_(fill|decap)_} [$master getName]]} continue
    if {![is_spare $inst]} {
      incr logic
    } elseif {[$master getName] eq $spare_tie_cell} {
      incr ties
    } else {
      incr spares
    }
  }
  set line [format "placed cells: %d logic, %d spare pool cells (%d spares, %d tie cells)" \
    $logic [expr {$spares + $ties}] $spares $ties]
  set channel [open $file w]
  puts $channel $line
  close $channel
  puts $line
}
