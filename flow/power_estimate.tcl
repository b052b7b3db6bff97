# Power of one stage on the workload, at the typical corner
source [file join [file dirname [info script]] lib.tcl]

foreach name {POWER_STAGE POWER_VCD POWER_SIM_LOG} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set stage $::env(POWER_STAGE)
set vcd $::env(POWER_VCD)
set sim_log $::env(POWER_SIM_LOG)
foreach file [list $build_dir/$stage.odb $vcd $sim_log] {
  if {![file readable $file]} {
    error "$file is missing"
  }
}

# Parasitics by stage: the placement estimate before global routing, the global routes after it and
# the typical SPEF of the final database. A stage read with other parasitics (POWER_PARASITICS) gets
# a report of its own.
if {$stage eq $design} {
  set parasitics spef
} elseif {[regexp {^[6-9]_} $stage]} {
  set parasitics global_routing
} else {
  set parasitics placement
}
set report_name power_$stage
if {[info exists ::env(POWER_PARASITICS)] && $::env(POWER_PARASITICS) ne ""} {
  set parasitics $::env(POWER_PARASITICS)
  set report_name power_${stage}_$parasitics
}
if {$parasitics ni {spef placement global_routing}} {
  error "parasitics must be spef, placement or global_routing, not $parasitics"
}

# Database, typical libraries and the functional constraints as written
set tree_built [expr {![regexp {^[1-4]_} $stage]}]
load_stage $build_dir/$stage.odb $tree_built {typ} as_written

if {$parasitics eq "spef"} {
  set spef $build_dir/${design}_typ.spef
  if {![file readable $spef]} {
    error "$spef is missing"
  }
  with_output_to_variable messages { read_spef $spef }
  puts -nonewline $messages
  if {[regexp -line {^\[(WARNING|ERROR)} $messages]} {
    error "$spef does not fit the database"
  }
} else {
  estimate_parasitics -$parasitics
}

# Power window
# The window runs from the start of the workload to the end of its sustained mix, which the bench
# prints. The replay section after it waits on held reads and is left out, as sign-off does.
set channel [open $sim_log]
set log [read $channel]
close $channel
if {![regexp -line {^FIGURE mix_end_ns ([0-9.]+)$} $log -> window_ns]} {
  error "$sim_log: no FIGURE mix_end_ns line"
}

# Activity of every pin from the dump
read_vcd -scope mmu_tb/dut $vcd
with_output_to_variable annotation { report_activity_annotation }
if {![regexp -line {^vcd\s+(\d+)$} $annotation -> annotated]
  || ![regexp -line {^unannotated\s+(\d+)$} $annotation -> unannotated]} {
  error "unreadable activity annotation report\n$annotation"
}
if {$unannotated} {
  error "$unannotated pins have no activity from $vcd"
}

# Report
with_output_to_variable text { report_power -corner typ -digits 4 }
set groups {Sequential Combinational Clock Macro Pad Total}
foreach group $groups {
  if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage sum]} {
    error "report_power: no line for the group $group\n$text"
  }
  set watts($group) [list $internal $switching $leakage $sum]
}

# Sign-off's engine adds a flop clock pin's energy without a state condition on top of the state
# tables in every state, while the router takes it only in states that no table covers, so sign-off
# reads the flops higher. The last column scales the sequential group by the ratio that release 1.2's
# routed base gave on this workload (sign-off 4.551 mW, this estimate 2.736 mW from the typical SPEF).
set signoff_scale {Sequential 1.664}

set total [lindex $watts(Total) 3]
set scaled(Total) 0.0
foreach group [lrange $groups 0 end-1] {
  set factor [expr {[dict exists $signoff_scale $group] ? [dict get $signoff_scale $group] : 1.0}]
  set scaled($group) [expr {$factor * [lindex $watts($group) 3]}]
  set scaled(Total) [expr {$scaled(Total) + $scaled($group)}]
}
set table [list [format "%-14s %10s %10s %10s %10s %7s %10s" group internal switching leakage total share sign-off]]
foreach group $groups {
  lassign $watts($group) internal switching leakage sum
  lappend table [format "%-14s %10.3f %10.3f %10.3f %10.3f %6.1f%% %10.3f" $group [expr {1e3 * $internal}] \
    [expr {1e3 * $switching}] [expr {1e3 * $leakage}] [expr {1e3 * $sum}] [expr {100.0 * $sum / $total}] \
    [expr {1e3 * $scaled($group)}]]
}

set report $build_dir/reports/$report_name.txt
set channel [open $report w]
puts $channel "Power estimate of $stage, typical corner, functional constraints with\
  [expr {$tree_built ? "propagated" : "ideal"}] clocks"
puts $channel "Parasitics: $parasitics"
puts $channel "Activity: [file tail $vcd] from 0 to $window_ns ns, $annotated pins"
puts $channel "\n$text"
puts $channel "By group (mW)"
puts $channel [join $table \n]
close $channel

puts "power estimate $stage, $parasitics: [format %.3f [expr {1e3 * $total}]] mW, [format %.3f [expr {1e3 * $scaled(Total)}]] mW\
  as sign-off would read it, report $report"
