# Bad input for the tree reports: one core_reset flop behind four more cells on its reset and clock pins
source [file join [file dirname [info script]] .. .. flow lib.tcl]
load_stage $::env(CHECK_DB) 1 {slow} as_written
set chain_length 4

# Cells in series before one load pin, all at the pin's cell. Returns the pin's old net and the
# cells, the one on the old net first.
proc insert_chain {pin master label} {
  global chain_length
  set net [get_nets -of_objects $pin]
  unset_dont_touch $net
  set chain {}
  for {set count 0} {$count < $chain_length} {incr count} {
    lappend chain [insert_buffer -buffer_cell $master -load_pins $pin -location [pin_location $pin] \
      -buffer_name $label -net_name $label]
  }
  puts "chain: [get_full_name $pin] behind $chain_length $master, cut from [get_full_name $net]"
  return [list [get_full_name $net] $chain]
}

# First flop by name on core_reset, spare flops aside
set sinks [lmap pin [lindex [buffers_behind [reset_root_net core_reset]] 1] { get_full_name $pin }]
set sinks [lsearch -all -inline -not [lsearch -all -inline [lsort $sinks] */RESET_B] spare_pool*]
if {![llength $sinks]} {
  error "no flop found on core_reset"
}
set reset_pin [lindex $sinks 0]
set flop [get_cells -of_objects [get_pins $reset_pin]]
set clock_pin [get_full_name $flop]/CLK
if {"clk" ni [lmap clock [get_property [get_pins $clock_pin] clocks] { get_name $clock }]} {
  error "$clock_pin is not on clk"
}

# The clock chain is of delay cells, so that the flop's clock comes later by more than its removal
# margin and its removal check fails as well.
set faults {}
foreach {pin master label} [list $reset_pin sg13g2_buf_1 tree_fault_reset \
  $clock_pin sg13g2_dlygate4sd3_1 tree_fault_clock] {
  lappend faults [list $pin [get_property $flop ref_name] $master {*}[insert_chain [get_pins $pin] $master $label]]
}
write_db $::env(BROKEN_DB)

# The insertion drops the routing of the nets it cuts, so the copy takes sign-off's parasitics
# instead of a new extraction. The moved pin's node on its old net goes to the first cell of its
# chain, and each net of the chain gets its two pins alone, without wire.
proc spef_name {name} {
  return [regsub -all {[^A-Za-z0-9_]} $name {\\&}]
}

# Name map index of an object, or its own name where the map has none
proc spef_token {map name} {
  set escaped [spef_name $name]
  set at [string first " $escaped\n" $map]
  if {$at < 0} {
    return $escaped
  }
  return [string range $map [expr {[string last "\n" $map $at] + 1}] [expr {$at - 1}]]
}

proc spef_pin {map pin} {
  regexp {^(.*)/([^/]+)$} [get_full_name $pin] -> instance name
  return "[spef_token $map $instance]:$name"
}

file mkdir $::env(BROKEN_SPEF_DIR)
set files [glob -nocomplain -directory $::env(CHECK_SPEF_DIR) *.spef]
if {![llength $files]} {
  error "no parasitics in $::env(CHECK_SPEF_DIR)"
}
foreach file $files {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set map [string range $text 0 [string first "\n*PORTS" $text]]

  foreach fault $faults {
    lassign $fault pin flop_master master net chain
    set load [spef_pin $map [get_pins $pin]]
    set inputs [lmap cell $chain { spef_pin $map [get_pins -of_objects $cell -filter "direction == input"] }]

    # Old net
    set start [string first "\n*D_NET [spef_token $map $net] " $text]
    set end [string first "\n*END" $text $start]
    if {$start < 0 || $end < 0} {
      error "[file tail $file]: no parasitics of $net"
    }
    set block [string range $text $start $end]
    set moved [string map [list "*I $load I *D $flop_master\n" "*I [lindex $inputs 0] I *D $master\n" \
      " $load " " [lindex $inputs 0] "] $block]
    if {$moved eq $block} {
      error "[file tail $file]: no node $load on $net"
    }
    set text [string replace $text $start $end $moved]

    # Chain nets
    foreach cell $chain next [concat [lrange $inputs 1 end] [list $load]] {
      set output [get_pins -of_objects $cell -filter "direction == output"]
      set driver [spef_pin $map $output]
      set next_master [expr {$next eq $load ? $flop_master : $master}]
      append text "\n*D_NET [spef_name [get_full_name [get_nets -of_objects $output]]] 0\n*CONN\n" \
        "*I $driver O *D $master\n*I $next I *D $next_master\n*CAP\n1 $next 0\n*RES\n1 $driver $next 0\n*END\n"
    }
  }

  set channel [open [file join $::env(BROKEN_SPEF_DIR) [file tail $file]] w]
  puts -nonewline $channel $text
  close $channel
  puts "parasitics: [file tail $file] with [llength $faults] pins moved"
}
