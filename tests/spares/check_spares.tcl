# Holds a routed database to the spare-pool plan: pools, their ties, clock and reset, the spares
# that a fix took, and the reach of the spares left
# Environment: CHECK_DB (a routed database); for a database with the region lock, LOCK_PLAN (the
# spares it takes) and BASE_DB (the release 1.1 database it was made from)

source [file join [file dirname [info script]] .. floorplan views.tcl]
set plan_file [file normalize [file join [file dirname [info script]] .. .. flow spares.tcl]]

proc um {dbu} { return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}] }
proc short {cell} { return [regsub {^sg13g2_} $cell {}] }

# One FAIL line per kind of fault, with its first few places
proc fail_list {label items} {
  if {![llength $items]} return
  set shown [join [lrange $items 0 3] ", "]
  if {[llength $items] > 4} {
    append shown ", ..."
  }
  fail "$label: [llength $items] ($shown)"
}

proc is_clock_pin {mterm} {
  return [expr {[$mterm getName] eq "CLK" || [$mterm getSigType] eq "CLOCK"}]
}

proc net_drivers {net} {
  set drivers {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      lappend drivers [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [list cell [$iterm getInst]]
    }
  }
  return $drivers
}

# Empty when the net is reached from the clk port through buffers and clock gates, else the
# first other driver
proc clock_tree_fault {net} {
  for {set level 0} {$level < 64} {incr level} {
    set drivers [net_drivers $net]
    if {[llength $drivers] != 1} {
      return "[$net getName] has [llength $drivers] drivers"
    }
    lassign [lindex $drivers 0] kind driver
    if {$kind eq "port"} {
      return [expr {$driver eq "clk" ? "" : "[$net getName] comes from the port $driver"}]
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set input [lindex [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
    } elseif {[string match sg13g2_*lgcp_* $master]} {
      set input [$driver findITerm CLK]
    } else {
      return "[$net getName] is driven by [$driver getName] ($master)"
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
      return "buffer [$driver getName] has no input net"
    }
  }
  return "[$net getName] is more than 64 buffers from clk"
}

proc is_reset_pin {mterm} {
  return [expr {[$mterm getName] eq "RESET_B"}]
}

# Empty when a buffer of the core reset's tree drives the net, else what drives it
proc reset_tree_fault {net} {
  set drivers [net_drivers $net]
  if {[llength $drivers] != 1} {
    return "[$net getName] has [llength $drivers] drivers"
  }
  lassign [lindex $drivers 0] kind driver
  if {$kind ne "cell" || ![regexp {^core_reset_(tree|root)} [$driver getName]]} {
    return "[$net getName] is driven by $kind [expr {$kind eq "cell" ? [$driver getName] : $driver}]"
  }
  return ""
}

# Largest distance from any logic cell to its nearest pool among the given centres: {um cell}
proc worst_reach {cells centres} {
  set worst -1.0
  set where ""
  foreach {name x y} $cells {
    set nearest Inf
    foreach {px py} $centres {
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set where $name
    }
  }
  return [list $worst $where]
}

# Spares taken by the region lock: {spare {pin net_role ...} ...} and each spare's region
proc read_lock_plan {path} {
  set taken {}
  set regions {}
  set channel [open $path]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] < 6 || ![string is integer -strict [lindex $words 0]]} {
      error "$path: cannot read '$line'"
    }
    lassign $words region spare
    foreach pair [lrange $words 4 end] {
      lassign [split $pair =] pin role
      if {$role ni {enable lock enable_n gated}} {
        error "$path: unknown net $role in '$line'"
      }
      dict set taken $spare $pin $role
    }
    dict set regions $spare $region
  }
  close $channel
  return [list $taken $regions]
}

proc net_name {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    return "(no cell $inst_name)"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return "(none)"
  }
  return [[$iterm getNet] getName]
}

proc check_spares {} {
  global spare_pool_content spare_tie_cell spare_tie_fanout spare_reach_limit_um spare_flop_cell
  global spare_grid_columns spare_grid_rows spare_gap_pools spare_unit_pools plan_file

  source $::env(LAYOUT_SETTINGS)
  source $plan_file

  # Spares taken by the region lock, and each region's write enable in release 1.1
  set taken {}
  set taken_region {}
  set enable_of {}
  if {[info exists ::env(LOCK_PLAN)]} {
    lassign [read_lock_plan $::env(LOCK_PLAN)] taken taken_region
    read_views
    read_db $::env(BASE_DB)
    foreach region [lsort -unique [dict values $taken_region]] {
      dict set enable_of $region [net_name "region_unit.g_region\[$region\].u_gate.u_cell" GATE]
    }
    ord::clear
  }

  read_views
  read_db $::env(CHECK_DB)
  set block [ord::get_db_block]
  set db [ord::get_db]

  # Plan: pool names and each pool's cells {name master}
  set unit_pools [tcl::mathop::+ {*}[dict values $spare_unit_pools]]
  set pool_count [expr {$spare_grid_columns * $spare_grid_rows + 2 * $spare_gap_pools + $unit_pools}]
  set types {}
  set data_inputs 0
  foreach {cell count} $spare_pool_content {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      error "no cell $cell in the library"
    }
    lappend types $cell
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND} && ![is_clock_pin $mterm] &&
          ![is_reset_pin $mterm]} {
        incr data_inputs $count
      }
    }
  }
  set tie_count [expr {($data_inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]

  # Pools found, by name
  set pools {}
  set unnamed {}
  foreach inst [$block getInsts] {
    if {![string match spare_pool* [$inst getName]]} continue
    if {[regexp {^(spare_pool\d+)_} [$inst getName] -> pool]} {
      dict lappend pools $pool $inst
    } else {
      lappend unnamed [$inst getName]
    }
  }
  fail_list "spare cells named outside the pool scheme" $unnamed
  if {![dict size $pools]} {
    fail "no spare cell found"
    return
  }
  set planned {}
  for {set index 0} {$index < $pool_count} {incr index} {
    lappend planned [format spare_pool%02d $index]
  }
  set found [lsort [dict keys $pools]]
  set missing [lmap pool $planned { expr {$pool in $found ? [continue] : $pool} }]
  set extra [lmap pool $found { expr {$pool in $planned ? [continue] : $pool} }]
  set plan_text "$spare_grid_columns x $spare_grid_rows grid, $spare_gap_pools in each of 2 port gaps, $unit_pools unit pools"
  if {[llength $missing] || [llength $extra]} {
    fail "pools: [llength $found] found, plan $pool_count ($plan_text), missing {$missing}, unplanned {$extra}"
  } else {
    pass "pools: $pool_count found ($plan_text)"
  }

  set content_faults {}
  set unfixed {}
  set touchable {}
  set open_inputs {}
  set undriven_inputs {}
  set foreign_inputs {}
  set used_outputs {}
  set clock_faults {}
  set reset_faults {}
  set tie_overloads {}
  set pool_centres {}
  set taken_found {}
  set taken_faults {}
  puts ""
  puts [format "%-13s %-18s %s" pool centre_um "cells, tie cells, tied inputs, open outputs, flop clock and reset nets"]
  foreach pool $found {
    set insts [dict get $pools $pool]

    # Content against the plan
    set expected {}
    foreach {cell count} $spare_pool_content {
      for {set index 0} {$index < $count} {incr index} {
        lappend expected "${pool}_[short $cell]_$index $cell"
      }
    }
    for {set index 0} {$index < $tie_count} {incr index} {
      lappend expected "${pool}_tie_$index $spare_tie_cell"
    }
    set actual [lmap inst $insts { list [$inst getName] [[$inst getMaster] getName] }]
    set flop "${pool}_[short $spare_flop_cell]_0 $spare_flop_cell"
    if {$flop ni $actual} {
      set expected [lmap item $expected { expr {$item eq $flop ? [continue] : $item} }]
    }
    set missing [lmap item $expected { expr {$item in $actual ? [continue] : [lindex $item 0]} }]
    set extra [lmap item $actual { expr {$item in $expected ? [continue] : [join $item]} }]
    if {[llength $missing] || [llength $extra]} {
      lappend content_faults "$pool missing {[lrange $missing 0 3]} unplanned {[lrange $extra 0 3]}"
    }

    # Place, status and pins
    set ties {}
    set counts {}
    set tied 0
    set outputs 0
    set open 0
    set clock_nets {}
    set reset_nets {}
    set lx Inf
    set ly Inf
    set ux -Inf
    set uy -Inf
    foreach inst $insts {
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      set box [$inst getBBox]
      set lx [expr {min($lx, [$box xMin])}]
      set ly [expr {min($ly, [$box yMin])}]
      set ux [expr {max($ux, [$box xMax])}]
      set uy [expr {max($uy, [$box yMax])}]
      if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend unfixed "$name [$inst getPlacementStatus]"
      }
      if {![$inst isDoNotTouch]} {
        lappend touchable $name
      }
      if {[string match ${pool}_tie_* $name] && $master eq $spare_tie_cell} {
        lappend ties $inst
        continue
      }
      if {[dict exists $taken $name]} {
        lappend taken_found $name
      } else {
        dict incr counts [short $master]
      }
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set pin $name/[$mterm getName]
        set net [$iterm getNet]

        # A pin of a taken spare must be on its planned net
        if {[dict exists $taken $name [$mterm getName]]} {
          set region [dict get $taken_region $name]
          set role [dict get $taken $name [$mterm getName]]
          switch $role {
            enable { set planned [dict get $enable_of $region] }
            lock { set planned [net_name "region_unit.g_region\[$region\].attributes\[3\]\$_DFFE_PP0P_" Q] }
            default { set planned region_lock_${role}_$region }
          }
          set actual [expr {$net eq "NULL" ? "(none)" : [$net getName]}]
          if {$actual ne $planned} {
            lappend taken_faults "$pin on $actual, planned $role $planned"
          }
          continue
        }
        if {[$iterm isOutputSignal]} {
          incr outputs
          if {$net eq "NULL"} {
            incr open
          } else {
            lappend used_outputs "$pin on [$net getName]"
          }
          continue
        }
        if {$net eq "NULL" && [is_clock_pin $mterm]} {
          lappend clock_faults "$pin has no net"
          continue
        }
        if {$net eq "NULL" && [is_reset_pin $mterm]} {
          lappend reset_faults "$pin has no net"
          continue
        }
        if {$net eq "NULL"} {
          lappend open_inputs $pin
          continue
        }
        set drivers [net_drivers $net]
        if {[is_clock_pin $mterm]} {
          lappend clock_nets [$net getName]
          set fault [clock_tree_fault $net]
          if {$fault ne ""} {
            lappend clock_faults "$pin: $fault"
          }
        } elseif {[is_reset_pin $mterm]} {
          lappend reset_nets [$net getName]
          set fault [reset_tree_fault $net]
          if {$fault ne ""} {
            lappend reset_faults "$pin: $fault"
          }
        } elseif {![llength $drivers]} {
          lappend undriven_inputs "$pin on [$net getName]"
        } elseif {[llength $drivers] == 1 && [lindex $drivers 0 0] eq "cell" &&
                  [string match ${pool}_tie_* [[lindex $drivers 0 1] getName]] &&
                  [[[lindex $drivers 0 1] getMaster] getName] eq $spare_tie_cell} {
          incr tied
        } else {
          lappend foreign_inputs "$pin on [$net getName]"
        }
      }
    }

    # Tie nets
    foreach tie $ties {
      foreach iterm [$tie getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} continue
        set loads [expr {[llength [$net getITerms]] - 1}]
        if {$loads > $spare_tie_fanout} {
          lappend tie_overloads "[$net getName] $loads loads"
        }
      }
    }

    set centre [list [um [expr {($lx + $ux) / 2}]] [um [expr {($ly + $uy) / 2}]]]
    lappend pool_centres $pool $centre [dict keys $counts]
    set cells [join [lmap {cell count} $counts { string cat $cell : $count }]]
    set used [lmap inst $insts { expr {[dict exists $taken [$inst getName]] ? [short [[$inst getMaster] getName]] : [continue]} }]
    puts [format "%-13s (%7.2f, %6.2f) %s, ties %d, tied %d, open %d/%d, clock %s, reset %s%s" $pool {*}$centre \
      $cells [llength $ties] $tied $open $outputs [expr {[llength $clock_nets] ? [join $clock_nets] : "-"}] \
      [expr {[llength $reset_nets] ? [join $reset_nets] : "-"}] \
      [expr {[llength $used] ? ", taken [join [lsort $used]]" : ""}]]
  }
  puts ""

  # Spares taken by the region lock: every one found, each pin on its planned net, and each
  # region's clock gate on the new enable
  if {[dict size $taken]} {
    set lost [lmap name [dict keys $taken] { expr {$name in $taken_found ? [continue] : $name} }]
    fail_list "taken spares not found" $lost
    set gate_faults {}
    foreach region [lsort -integer -unique [dict values $taken_region]] {
      set actual [net_name "region_unit.g_region\[$region\].u_gate.u_cell" GATE]
      if {$actual ne "region_lock_gated_$region"} {
        lappend gate_faults "region $region clock gate on $actual"
      }
    }
    fail_list "taken spare pins off their planned nets" $taken_faults
    fail_list "region clock gates off the locked enable" $gate_faults
    if {![llength $lost] && ![llength $taken_faults] && ![llength $gate_faults]} {
      pass "taken spares: [dict size $taken] on their planned nets for\
        [llength [lsort -unique [dict values $taken_region]]] regions"
    }
  }
  fail_list "pools whose content differs from the plan" $content_faults
  fail_list "pool cells not fixed" $unfixed
  fail_list "pool cells not dont_touch" $touchable
  fail_list "spare input pins without a net" $open_inputs
  fail_list "spare input pins on a net without a driver" $undriven_inputs
  fail_list "spare input pins not tied by their own pool" $foreign_inputs
  fail_list "spare output pins on a net" $used_outputs
  fail_list "spare flop clock pins off the clk tree" $clock_faults
  fail_list "spare flop reset pins off the core reset tree" $reset_faults
  fail_list "tie nets above $spare_tie_fanout loads" $tie_overloads

  # Logic cells: every standard cell but the pools, fillers and decaps
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [string match spare_pool* $name] ||
        [regexp {fill|decap} [$master getName]]} continue
    set box [$inst getBBox]
    lappend cells $name [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {![llength $cells]} {
    fail "no logic cell found"
    return
  }

  # Registers, which the spare flop's reach counts from
  set registers {}
  foreach {name x y} $cells {
    set master [[$block findInst $name] getMaster]
    if {[$master isSequential] && [$master findMTerm CLK] ne "NULL" && ![string match *lgcp* [$master getName]]} {
      lappend registers $name $x $y
    }
  }
  if {![llength $registers]} {
    fail "no register found"
    return
  }

  # Reach of each cell type, for the flop from the registers. Types held by the same pools share
  # one pass over the cells.
  set reach_of {}
  foreach type $types {
    set centres {}
    foreach {pool centre held} $pool_centres {
      if {[short $type] in $held} {
        lappend centres {*}$centre
      }
    }
    if {![llength $centres]} {
      fail "reach of $type: no pool holds it"
      continue
    }
    set from [expr {$type eq $spare_flop_cell ? "registers" : "cells"}]
    set key [list $from $centres]
    if {![dict exists $reach_of $key]} {
      dict set reach_of $key [worst_reach [expr {$from eq "registers" ? $registers : $cells}] $centres]
    }
    lassign [dict get $reach_of $key] worst where
    set line [format "reach of %-17s %7.2f um at %s, limit %.1f um, %d pools, from the %s" $type $worst $where \
      $spare_reach_limit_um [expr {[llength $centres] / 2}] $from]
    if {$worst > $spare_reach_limit_um} {
      fail $line
    } else {
      pass $line
    }
  }
  puts "[expr {[llength $cells] / 3}] logic cells, [expr {[llength $registers] / 3}] registers"
}

if {[catch check_spares message]} {
  fail "check did not run: $message"
}
if {$failures} {
  puts "SPARE CHECK FAILED: $failures"
  exit 1
}
puts "SPARE CHECK PASSED"
