# Session set-up of the tree reports: one database, one mode and one corner, with sign-off's
# parasitics or, before routing, a wire estimate
source [file join [file dirname [info script]] lib.tcl]

# Session inputs
foreach name {REPORT_DB REPORT_SPEF_DIR REPORT_MODE REPORT_CORNER REPORT_FILE REPORT_LIMIT_FILE
  TREE_SKEW_LIMIT TREE_LEVEL_LIMIT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set skew_limit $::env(TREE_SKEW_LIMIT)
set level_limit $::env(TREE_LEVEL_LIMIT)
if {![string is double -strict $skew_limit] || $skew_limit <= 0} {
  error "TREE_SKEW_LIMIT is no skew in ns: $skew_limit"
}
if {![string is integer -strict $level_limit] || $level_limit < 1} {
  error "TREE_LEVEL_LIMIT is no count of levels: $level_limit"
}
set spef_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
if {![dict exists $spef_names $corner]} {
  error "no parasitics known for the corner $corner"
}
set sdc_file [file join [file dirname $flow_dir] constraints ${design}_$mode.sdc]
# Before routing, REPORT_SPEF_DIR names the wire estimate instead: placement or global_routing
set estimate [expr {$::env(REPORT_SPEF_DIR) in {placement global_routing}}]
set spef [file join $::env(REPORT_SPEF_DIR) [dict get $spef_names $corner].spef]
foreach file [expr {$estimate ? [list $::env(REPORT_DB) $sdc_file] : [list $::env(REPORT_DB) $sdc_file $spef]}] {
  if {![file readable $file]} {
    error "$file is missing"
  }
}
set started [clock milliseconds]

# Database, constraints as written and sign-off parasitics
load_stage $::env(REPORT_DB) 1 [list $corner] as_written
set block [ord::get_db_block]
if {$estimate} {
  estimate_parasitics -$::env(REPORT_SPEF_DIR)
} else {
  with_output_to_variable messages { read_spef $spef }
  puts -nonewline $messages
  if {[regexp -line {^\[(WARNING|ERROR)} $messages]} {
    error "$spef does not fit the database"
  }

  # Every net with a load must have parasitics, because the timer would estimate the rest.
  # Sign-off's files leave out only nets without loads (unused ports and SRAM outputs).
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp -line {^Found \d+ unannotated drivers} $annotation]
    || ![regexp -line {^Found 0 partially unannotated drivers} $annotation]} {
    error "$spef: partly annotated nets, or an unreadable annotation report\n$annotation"
  }
  set listing 0
  foreach line [split $annotation \n] {
    set name [string map {\\ {}} [string trim $line]]
    if {[regexp {^Found} $line]} {
      set listing [regexp {^Found \d+ unannotated drivers} $line]
    } elseif {$listing && $name ne ""} {
      if {[regexp {^(.+)/([^/]+)$} $name -> instance pin]} {
        set inst [$block findInst $instance]
        set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
      } else {
        set term [$block findBTerm $name]
      }
      if {$term eq "NULL"} {
        error "unannotated driver $name not found in the database"
      }
      set net [$term getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        error "the net of $name has loads and no parasitics"
      }
    }
  }
}

proc is_buffer {cell} {
  set master [get_property $cell ref_name]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]
    || [string match sg13g2_dlygate* $master]}]
}

# Lines of the limit file: a verdict on a figure against its limit, or a figure for reference
set limit_lines {}
proc judge {met text} {
  global limit_lines mode corner
  lappend limit_lines "[expr {$met ? "PASS" : "FAIL"}] $mode $corner: $text"
}
proc note {text} {
  global limit_lines mode corner
  lappend limit_lines "INFO $mode $corner: $text"
}
proc write_limit_file {} {
  global limit_lines
  set channel [open $::env(REPORT_LIMIT_FILE) w]
  foreach line $limit_lines {
    puts $channel $line
    puts $line
  }
  close $channel
}
