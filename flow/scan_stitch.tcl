# Stitch the scan chains by placement, after the first global placement

set block [ord::get_db_block]

# Scan flops by clock
# Chains 0 to 6 take the clk flops and chain 7 the axi_clk flops, so no chain mixes clocks
set chains_of_clock {clk {0 1 2 3 4 5 6} axi_clk {7}}
set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
    dict set scan_flops [$inst getName] $inst
  }
}
set clock_of {}
foreach {clock chains} $chains_of_clock {
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
    set name [[sta::sta_to_db_inst $cell] getName]
    if {![dict exists $scan_flops $name]} continue
    if {[dict exists $clock_of $name]} {
      error "scan stitch: $name is clocked by [dict get $clock_of $name] and by $clock"
    }
    dict set clock_of $name $clock
  }
}
dict for {name inst} $scan_flops {
  if {![dict exists $clock_of $name]} {
    error "scan stitch: $name is reached by neither clock"
  }
  if {![$inst isPlaced]} {
    error "scan stitch: $name is not placed yet"
  }
}

# Synchronizer first stages
# A flop whose data cone reaches an input port or a flop of the other clock, or holds
# no flop and no port at all (a reset synchronizer's tied input), counts as a first stage.
# A chain must not end there, because the scan output would become a second reader of a
# node that can go metastable. Synchronizers have shallow cones, so a cone that grows past
# the limit belongs to ordinary logic.
set cone_limit 1000

proc first_stage {inst clock clock_of cone_limit} {
  set pending [list [[$inst findITerm D] getNet]]
  set seen {}
  set sources 0
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    if {[dict size $seen] > $cone_limit} {
      return 0
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[$driver findITerm SCD] ne "NULL"} {
        if {[dict get $clock_of [$driver getName]] ne $clock} {
          return 1
        }
        incr sources
      } elseif {[[$driver getMaster] isBlock]} {
        incr sources
      } else {
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} {
            lappend pending [$input getNet]
          }
        }
      }
    }
  }
  return [expr {$sources == 0}]
}

# Ports
proc port_location {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  lassign [$bterm getFirstPinLocation] placed x y
  if {!$placed} {
    error "scan stitch: port $name is not placed"
  }
  return [list $x $y]
}

# Order
# The scan ports sit on the west edge. Each chain serves a band of rows across the block
# and runs east along the band's upper half and back west along its lower half, so it
# starts and ends near its ports.
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc loop_order {insts} {
  set by_y [lsort -integer -index 2 [lmap inst $insts { list $inst {*}[center $inst] }]]
  set half [expr {[llength $by_y] / 2}]
  set lower [lsort -integer -decreasing -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
  set upper [lsort -integer -index 1 [lrange $by_y $half end]]
  lmap entry [concat $upper $lower] { lindex $entry 0 }
}

set chains {}
foreach {clock chain_list} $chains_of_clock {
  set members [lsort [dict keys [dict filter $clock_of value $clock]]]
  set by_y [lsort -integer -index 2 [lmap name $members {
    list [dict get $scan_flops $name] {*}[center [dict get $scan_flops $name]]
  }]]
  set ports [lsort -integer -index 1 [lmap chain $chain_list {
    list $chain [lindex [port_location "scan_in\[$chain\]"] 1]
  }]]
  set count [llength $chain_list]
  set total [llength $by_y]
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $total / $count}]
    set last [expr {($band + 1) * $total / $count - 1}]
    set chain [lindex $ports $band 0]
    set order [loop_order [lmap entry [lrange $by_y $first $last] { lindex $entry 0 }]]

    # A first stage at the end changes places with the nearest flop before it that is none
    set end [expr {[llength $order] - 1}]
    if {[first_stage [lindex $order $end] $clock $clock_of $cone_limit]} {
      set swap $end
      while {$swap > 0 && [first_stage [lindex $order $swap] $clock $clock_of $cone_limit]} {
        incr swap -1
      }
      if {$swap == 0 && [first_stage [lindex $order 0] $clock $clock_of $cone_limit]} {
        error "scan stitch: chain $chain holds only synchronizer first stages"
      }
      set moved [lindex $order $swap]
      lset order $swap [lindex $order $end]
      lset order $end $moved
    }
    dict set chains $chain [list $clock $order]
  }
}

# Nets
proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Remove the tie cells and buffers that drove a scan output in the RTL once nothing reads them
proc remove_unread {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set next "NULL"
    if {$driver ne ""} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set next [$iterm getNet]
        }
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# Stitch
set report {}
dict for {chain entry} [lsort -stride 2 -integer -index 0 $chains] {
  lassign $entry clock order
  set previous [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  remove_unread $tied
  lappend report [format "%d %s %d %s %s" $chain $clock [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}

# Chain record
# One line a chain: index, clock, length, first flop, last flop
if {[info exists ::env(SCAN_CHAIN_RECORD)]} {
  set record_file $::env(SCAN_CHAIN_RECORD)
} elseif {[info exists ::env(REPORTS_DIR)]} {
  set record_file $::env(REPORTS_DIR)/scan_chains.txt
} else {
  set record_file scan_chains.txt
}
set channel [open $record_file w]
puts $channel [join $report \n]
close $channel
puts "scan stitch: [join $report {; }]"
