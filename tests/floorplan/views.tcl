# Views and result lines shared by the floorplan checks and the scripts that break their inputs

proc read_views {} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach master [sram_masters] {
    read_lef $::env(SRAM_DIR)/lef/$master.lef
  }
}

# SRAM masters of the layout settings' roles
proc sram_masters {} {
  source $::env(LAYOUT_SETTINGS)
  set masters {}
  foreach {role master pattern count} $sram_roles {
    if {$master ni $masters} {
      lappend masters $master
    }
  }
  return $masters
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
