# Views and result lines shared by the floorplan checks and the scripts that break their inputs

proc read_views {} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach master {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    read_lef $::env(SRAM_DIR)/lef/$master.lef
  }
}

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}
proc pass {message} {
  puts "ok   $message"
}
