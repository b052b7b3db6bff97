# Bad inputs for the spare check: one spare input pin cut from its tie net (BROKEN_PIN_DB), the
# pools SPARE_POOL taken out with their tie nets (BROKEN_POOL_DB), and, where LOCK_PLAN names the
# spares that a fix took, the first of them left on its tie cell (BROKEN_TAKEN_DB)
source [file join [file dirname [info script]] .. floorplan views.tcl]
read_views
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set pools $::env(SPARE_POOL)

# Cut pin
set names {}
foreach inst [$block getInsts] {
  if {[string match spare_pool* [$inst getName]] && ![string match spare_pool*_tie_* [$inst getName]]} {
    lappend names [$inst getName]
  }
}
set cut ""
foreach name [lsort $names] {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" && [$iterm getNet] ne "NULL"} {
      set cut $iterm
      break
    }
  }
  if {$cut ne ""} break
}
if {$cut eq ""} {
  error "no spare input pin on a net"
}

# The database refuses pin changes on dont_touch cells and nets, so the marks are lifted around each edit
set tie_net [$cut getNet]
set spare [$cut getInst]
$spare setDoNotTouch 0
$tie_net setDoNotTouch 0
$cut disconnect
$spare setDoNotTouch 1
$tie_net setDoNotTouch 1
puts "cut [$spare getName]/[[$cut getMTerm] getName] from [$tie_net getName]"
write_db $::env(BROKEN_PIN_DB)
$spare setDoNotTouch 0
$tie_net setDoNotTouch 0
$cut connect $tie_net

# Taken spare left tied
if {[info exists ::env(LOCK_PLAN)]} {
  set channel [open $::env(LOCK_PLAN)]
  set lines [lmap line [split [read $channel] \n] { expr {[regexp {^\s*(#|$)} $line] ? [continue] : $line} }]
  close $channel
  lassign [regexp -all -inline {\S+} [lindex $lines 0]] region name
  set spare [$block findInst $name]
  if {$spare eq "NULL"} {
    error "no spare $name"
  }
  set pin [lindex [split [lindex [regexp -all -inline {\S+} [lindex $lines 0]] 4] =] 0]
  set iterm [$spare findITerm $pin]
  regexp {^(spare_pool\d+)_} $name -> spare_pool
  set tie_net [$block findNet ${spare_pool}_low_0]
  set planned [$iterm getNet]
  $spare setDoNotTouch 0
  $tie_net setDoNotTouch 0
  $iterm disconnect
  $iterm connect $tie_net
  puts "left $name/$pin on [$tie_net getName] instead of [$planned getName]"
  write_db $::env(BROKEN_TAKEN_DB)
  $iterm disconnect
  $iterm connect $planned
  $spare setDoNotTouch 1
  $tie_net setDoNotTouch 1
}

# Removed pools
foreach pool $pools {
  set nets {}
  foreach inst [$block getInsts] {
    if {![string match ${pool}_tie_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
        lappend nets [$iterm getNet]
      }
    }
  }
  set removed 0
  foreach inst [$block getInsts] {
    if {[string match ${pool}_* [$inst getName]]} {
      $inst setDoNotTouch 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          [$iterm getNet] setDoNotTouch 0
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
  if {!$removed} {
    error "no cell of $pool found"
  }
  puts "removed $pool: $removed cells, [llength $nets] tie nets"
}
write_db $::env(BROKEN_POOL_DB)
