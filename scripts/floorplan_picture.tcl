# Picture of the routed top's floorplan: $BUILD_DIR/6_final.def to $BUILD_DIR/routed_floorplan.png

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(BUILD_DIR)
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "$build_dir/routed_floorplan.png"}]
set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 480}]
set placed_def [expr {[info exists ::env(PLACED_DEF)] ? $::env(PLACED_DEF) : "$build_dir/3_place.def"}]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master {fakeram7_256x34 fakeram7_64x28 fakeram7_128x64} {
  read_lef $platform_dir/lef/$master.lef
}
read_lef [file join $build_dir .. panel panel.lef]
read_def $build_dir/6_final.def
set block [ord::get_db_block]
set db [ord::get_db]

# Units
# The unit fences end with placement, so a cell takes the fence it had in the placed
# design, or else the module at the head of its name. Colours go to the eight units
# with the most standard cells in the placed design, as in the placed picture, so the
# two pictures agree. Cells added after placement join their module's unit.
set colours {0 green 1 yellow 2 cyan 3 magenta 4 red 8 orange 12 pink 7 blue}
set fence [dict create]
set placed_cells {}
if {[file exists $placed_def]} {
  set file [open $placed_def]
  set section ""
  while {[gets $file line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      COMPONENTS - GROUPS {
        set section [lindex $words 0]
        continue
      }
      END {
        set section ""
        continue
      }
    }
    if {$section eq "COMPONENTS" && [lindex $words 0] eq "-"} {
      lappend placed_cells [lindex $words 1] [lindex $words 2]
    } elseif {$section eq "GROUPS"} {
      if {[lindex $words 0] eq "-"} {
        set group [lindex $words 1]
        set words [lrange $words 2 end]
      }
      foreach word $words {
        if {$word eq "+" || $word eq ";"} {
          break
        }
        dict set fence $word $group
      }
    }
  }
  close $file
} else {
  puts "No placed design at $placed_def: units come from the routed design"
  foreach inst [$block getInsts] {
    lappend placed_cells [$inst getName] [[$inst getMaster] getName]
    if {[$inst getGroup] ne "NULL"} {
      dict set fence [$inst getName] [[$inst getGroup] getName]
    }
  }
}

proc unit_of {name} {
  global fence
  if {[dict exists $fence $name]} {
    return [dict get $fence $name]
  }
  if {[string first / $name] > 0} {
    regsub {\\?\[.*} [lindex [split $name /] 0] {} unit
    return $unit
  }
  return ""
}

set cell_count {}
foreach {name master_name} $placed_cells {
  set master [$db findMaster $master_name]
  if {$master ne "NULL" && [$master getType] eq "CORE" && [unit_of $name] ne ""} {
    dict incr cell_count [unit_of $name]
  }
}
set units [lrange [lsort -stride 2 -index 1 -integer -decreasing $cell_count] 0 [expr {[llength $colours] - 1}]]
foreach {unit count} $units {
  set members($unit) {}
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    lappend members([unit_of [$inst getName]]) [$inst getName]
  }
}

# Panel areas
# The GUI fills regions but draws an instance as a bare outline, so each panel gets a
# region of its own outline. The block is never written.
set panels {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    odb::dbBox_create [odb::dbRegion_create $block [$inst getName]_area] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    lappend panels $inst
  }
}

# Pin groups as placed by the floorplan
set pin_groups {
  core_clk         {core_clk}                      white
  "reg_clk, rst_n" {core_rst_n reg_rst_n reg_clk}  #ff9090
  scan             {scan_*}                        #c0c0c0
  weight_in        {weight_in_*}                   #90c8ff
  reg              {reg_*}                         #ffe090
  weight_out0      {weight_out0_*}                 #a0ffa0
  weight_out1      {weight_out1_*}                 #e0a0ff
}

proc draw {} {
  global block out width colours units members panels pin_groups
  set micron [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set x0 [expr {double([$die xMin]) / $micron}]
  set y0 [expr {double([$die yMin]) / $micron}]
  set x1 [expr {double([$die xMax]) / $micron}]
  set y1 [expr {double([$die yMax]) / $micron}]
  set pixel [expr {($x1 - $x0) / ($width - 16.0)}]
  set margin [expr {8 * $pixel}]
  set line [expr {16 * $pixel}]
  set row [expr {14 * $pixel}]

  # Dim wiring, filled panels
  foreach control {Misc/Instances/Names Misc/Instances/Pins Misc/Instances/Blockages Blockages/* \
                   Instances/Physical/* "Shape Types/Pins"} {
    gui::set_display_controls $control visible false
  }
  gui::set_display_controls Layers/* color "#40404080"
  gui::set_display_controls Misc/Regions visible true
  gui::set_display_controls Misc/Regions color "#4a5a7880"

  # Panel names
  # A name sits a tenth of the panel away from its centre, away from the spine, to
  # leave room for the pin names.
  set middle [expr {($y0 + $y1) / 2}]
  set band_low $y0
  set band_high $y1
  foreach inst $panels {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    set offset [expr {0.1 * [$box getDY] / $micron}]
    if {$y < $middle} {
      set band_low [expr {max($band_low, double([$box yMax]) / $micron)}]
      set y [expr {$y - $offset}]
    } else {
      set band_high [expr {min($band_high, double([$box yMin]) / $micron)}]
      set y [expr {$y + $offset}]
    }
    add_label -position [list $x $y] -color white -size 11 [$inst getName]
  }
  if {$band_low > $band_high} {
    set band_low [set band_high $middle]
  }

  # Units and their legend under the die
  set index 0
  foreach {unit count} $units {
    lassign [lrange $colours [expr {2 * $index}] [expr {2 * $index + 1}]] group colour
    foreach name $members($unit) {
      gui::highlight_inst $name $group
    }
    set x [expr {$x0 + ($index % 3) * ($x1 - $x0) / 3}]
    set y [expr {$y0 - $margin - (1 + $index / 3) * $line}]
    add_label -position [list $x $y] -anchor "bottom left" -color $colour -size 9 $unit
    puts "Unit $unit: [llength $members($unit)] cells in $colour"
    incr index
  }
  set legend [expr {$margin + (($index + 2) / 3 + 0.4) * $line}]

  # Pin spans by group and die side
  set spans {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set key {other gray}
    foreach {group patterns colour} $pin_groups {
      if {1 in [lmap pattern $patterns {string match $pattern $name}]} {
        set key [list $group $colour]
        break
      }
    }
    if {[lindex $key 0] eq "other"} {
      puts "Pin $name is in no pin group"
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    set gaps [list west [expr {$x - $x0}] east [expr {$x1 - $x}] south [expr {$y - $y0}] north [expr {$y1 - $y}]]
    set side [lindex [lsort -stride 2 -index 1 -real $gaps] 0]
    set position [expr {$side in {west east} ? $y : $x}]
    lappend key $side
    if {[dict exists $spans $key]} {
      lassign [dict get $spans $key] low high
      dict set spans $key [list [expr {min($low, $position)}] [expr {max($high, $position)}]]
    } else {
      dict set spans $key [list $position $position]
    }
  }

  # Pin bars
  # A group is a bar just outside the die edge over the span of its pins, made of
  # block characters 6 by 8 pixels. The shortest bars are drawn last, so that they
  # stay in sight.
  set bars {}
  dict for {key span} $spans {
    lassign $span low high
    lappend bars [list [expr {$high - $low}] $key $low $high]
  }
  set below {}
  set above {}
  foreach bar [lsort -real -decreasing -index 0 $bars] {
    lassign $bar length key low high
    lassign $key group colour side
    puts [format "Pins %s: %s side, %.1f to %.1f um" $group $side $low $high]
    set centre [expr {($low + $high) / 2}]
    set first [expr {min($low + 4 * $pixel, $centre)}]
    set last [expr {max($high - 4 * $pixel, $centre)}]
    set count [expr {int(ceil(($last - $first) / (4 * $pixel))) + 1}]
    for {set index 0} {$index < $count} {incr index} {
      set position [expr {$count > 1 ? $first + $index * ($last - $first) / ($count - 1) : $centre}]
      switch $side {
        west {add_label -position [list $x0 $position] -anchor "right center" -color $colour -size 5 "\u2588"}
        east {add_label -position [list $x1 $position] -anchor "left center" -color $colour -size 5 "\u2588"}
        south {add_label -position [list $position $y0] -anchor "top center" -color $colour -size 5 "\u2588"}
        north {add_label -position [list $position $y1] -anchor "bottom center" -color $colour -size 5 "\u2588"}
      }
    }
    if {$side eq "south" || $side eq "north"} {
      set y [expr {$side eq "south" ? $y0 + $row / 2 : $y1 - $row / 2}]
      add_label -position [list $centre $y] -color $colour -size 9 $group
    } elseif {$centre < ($band_low + $band_high) / 2} {
      lappend below [list $side $group $colour $centre]
    } else {
      lappend above [list $side $group $colour $centre]
    }
  }

  # Pin names on the west and east edges, stacked away from the spine
  foreach side {west east} {
    set x [expr {$side eq "west" ? $x0 + $margin : $x1 - $margin}]
    set anchor [expr {$side eq "west" ? "left center" : "right center"}]
    set next [expr {$band_low - $row / 2}]
    foreach pin [lsort -real -decreasing -index 3 [lsearch -all -inline -exact -index 0 $below $side]] {
      lassign [lrange $pin 1 end] group colour centre
      set next [expr {max(min($centre, $next), $y0 + $row / 2)}]
      add_label -position [list $x $next] -anchor $anchor -color $colour -size 9 $group
      set next [expr {$next - $row}]
    }
    set next [expr {$band_high + $row / 2}]
    foreach pin [lsort -real -increasing -index 3 [lsearch -all -inline -exact -index 0 $above $side]] {
      lassign [lrange $pin 1 end] group colour centre
      set next [expr {min(max($centre, $next), $y1 - $row / 2)}]
      add_label -position [list $x $next] -anchor $anchor -color $colour -size 9 $group
      set next [expr {$next + $row}]
    }
  }

  save_image -width $width \
    -area [list [expr {$x0 - $margin}] [expr {$y0 - $legend}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] $out
  puts "Picture of [$block getName]: $out"
}
# Highlights and labels are drawn by the GUI alone, so the picture is taken in a GUI
# session that closes when it is done.
gui::show draw false
