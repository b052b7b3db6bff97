# Shared paths, views and procedures of the layout flow

set design     $::env(DESIGN)
set build_dir  $::env(BUILD_DIR)
set platform   $::env(PLATFORM_DIR)
set sram_views $::env(SRAM_DIR)
set sdc_file   $::env(SDC_FILE)
set flow_dir   [file dirname [file normalize [info script]]]

set sram_masters {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}

# Liberty by corner
set corner_libs(slow) sg13g2_stdcell_slow_1p08V_125C
set corner_libs(typ)  sg13g2_stdcell_typ_1p20V_25C
set corner_libs(fast) sg13g2_stdcell_fast_1p32V_m40C
set sram_suffix(slow) slow_1p08V_125C
set sram_suffix(typ)  typ_1p20V_25C
set sram_suffix(fast) fast_1p32V_m55C

set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

proc read_corner_libraries {corners} {
  global platform sram_views sram_masters corner_libs sram_suffix
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $platform/lib/$corner_libs($corner).lib
    foreach master $sram_masters {
      read_liberty -corner $corner $sram_views/lib/${master}_$sram_suffix($corner).lib
    }
  }
}

# Timing set-up of a stage: libraries, database, constraints and wire values.
# The SDC reads ::clock_tree_built to choose ideal or propagated clock arrivals.
proc load_stage {odb {tree_built 0} {corners {slow fast}}} {
  global platform sdc_file dont_use_cells
  set_thread_count $::env(THREADS)
  read_corner_libraries $corners
  read_db $odb
  set ::clock_tree_built $tree_built
  read_sdc $sdc_file
  source $platform/setRC.tcl
  set_dont_use $dont_use_cells
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
}

proc stage_report {name} {
  global build_dir
  set report $build_dir/reports/$name.rpt
  file mkdir [file dirname $report]
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $report
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
  report_tns -digits 3 >> $report
  report_wns -max -digits 3 >> $report
  report_wns -min -digits 3 >> $report
  report_design_area >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  puts "$name: setup WNS [format %.3f [worst_slack -max]] ns, TNS [format %.3f [total_negative_slack -max]] ns,\
    hold WNS [format %.3f [worst_slack -min]] ns"
  report_design_area
}

# SRAMs of one master whose instance names match a role pattern, in way order
proc srams_of {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match -nocase $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc um {dbu} { return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}] }
proc dbu {um} { return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}] }
