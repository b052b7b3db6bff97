# Clock tree picture of a routed stage's DEF, in the open viewer run headless
source [file join [file dirname [info script]] lib.tcl]
source $flow_dir/picture_lib.tcl

read_picture_views
set block [ord::get_db_block]

# Nets, buffers and clock gates below a clock port with their levels, counted in buffers from the
# port as the tree reports count them: {net level ...} {buffer level ...} {gate level ...}.
# A buffer's level is that of the net it drives. Any other load than a buffer, a clock gate, a
# register or an SRAM stops the run, since its fanout would be missing from the picture.
proc tree_of {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "$::env(PICTURE_DEF): no net on the port $port"
  }
  set nets {}
  set buffers {}
  set gates {}
  set front [list [$bterm getNet] 0]
  while {[llength $front]} {
    set next {}
    foreach {net level} $front {
      dict set nets [$net getName] $level
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
          set output_level [expr {$level + 1}]
          dict set buffers [$inst getName] $output_level
        } elseif {[string match *lgcp* $master] && $pin eq "CLK"} {
          set output_level $level
          dict set gates [$inst getName] $level
        } elseif {$pin eq "CLK" || [[$inst getMaster] isBlock]} {
          continue
        } else {
          error "$port tree: load [$inst getName]/$pin ($master) is no buffer, clock gate or register"
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet] $output_level
          }
        }
      }
    }
    set front $next
  }
  return [list $nets $buffers $gates]
}

lassign [tree_of clk] clk_nets clk_buffers clk_gates
lassign [tree_of axi_clk] axi_nets axi_buffers axi_gates
set deepest [tcl::mathfunc::max {*}[dict values $clk_nets]]
puts "Clock picture: clk [dict size $clk_nets] nets, [dict size $clk_buffers] buffers,\
  [dict size $clk_gates] clock gates, levels 0 to $deepest"
puts "Clock picture: axi_clk [dict size $axi_nets] nets, [dict size $axi_buffers] buffers,\
  [dict size $axi_gates] clock gates"
if {![dict size $clk_buffers] || ![dict size $axi_buffers]} {
  error "$::env(PICTURE_DEF): a clock tree without buffers"
}

# clk level bands, trunk first: {first last highlight_group colour}
# The viewer paints the groups in their own order, so the bands take groups that lay the trunk and
# branches over the leaf nets. The colour is the group's own, for the marks and the legend.
set bands [list \
  0 4 4 red \
  5 7 8 orange \
  8 9 1 yellow \
  10 11 0 green \
  12 $deepest 2 cyan]
set axi_group 3
set axi_colour magenta

proc band_of {level} {
  foreach {first last group colour} $::bands {
    if {$level >= $first && $level <= $last} {
      return [list $group $colour]
    }
  }
  error "clk level $level is in no band"
}

# Buffers up to this level get a square of their band's colour, because a highlighted buffer is
# a dot or two at README width and the trunk's line is one pixel.
set marked_level 7

proc centre_of {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Legend in a strip under the die
set frame [picture_frame]
set legend [list white "clk nets by buffer level:" 12]
foreach {first last group colour} $bands {
  if {$first > $deepest} continue
  lappend legend $colour "$first-[expr {min($last, $deepest)}]" 12
}
lset legend end 30
lappend legend white "\u25a0 buffer, levels 1-$marked_level" 30 $axi_colour "axi_clk tree" 30 white "\u25c7 clock gate" 0

set picture $::env(PICTURE)
file delete $picture
gui::show {
  dict for {net level} $clk_nets {
    gui::highlight_net $net [lindex [band_of $level] 0]
  }
  dict for {inst level} $clk_buffers {
    lassign [band_of $level] group colour
    gui::highlight_inst $inst $group
    if {$level <= $marked_level} {
      add_label -position [centre_of $inst] -anchor center -color $colour -size 9 "\u25a0"
    }
  }
  dict for {net level} $axi_nets {
    gui::highlight_net $net $axi_group
  }
  dict for {inst level} $axi_buffers {
    gui::highlight_inst $inst $axi_group
  }
  foreach inst [concat [dict keys $clk_gates] [dict keys $axi_gates]] {
    add_label -position [centre_of $inst] -anchor center -color white -size 12 "\u25c7"
  }

  draw_legend $frame $legend

  # Routing, supply, cells and filler hidden, so that only the macros, the region unit's
  # placement region and the trees show
  save_image -width $::env(PICTURE_WIDTH) -area [dict get $frame area] \
    -display_option {Layers/* false} -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/StdCells/* false} -display_option {Instances/Physical/* false} \
    -display_option {Misc/Instances/Names false} \
    $picture
} false
if {![file exists $picture]} {
  error "$picture was not written"
}
