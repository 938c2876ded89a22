# Picture of a level's routed layout: $BUILD_DIR/6_final.def to $BUILD_DIR/routed.png
# Wires and vias on every metal, cells as outlines, supply straps included. The top
# shows each panel by its abstract, so only the top's own wiring is drawn over it.

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(BUILD_DIR)
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "$build_dir/routed.png"}]
set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 1200}]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master {fakeram7_256x34 fakeram7_64x28 fakeram7_128x64} {
  read_lef $platform_dir/lef/$master.lef
}
if {[file tail $build_dir] ne "panel"} {
  read_lef [file join $build_dir .. panel panel.lef]
}
read_def $build_dir/6_final.def
set block [ord::get_db_block]

proc draw {} {
  global block out width
  set micron [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set x0 [expr {double([$die xMin]) / $micron}]
  set y0 [expr {double([$die yMin]) / $micron}]
  set x1 [expr {double([$die xMax]) / $micron}]
  set y1 [expr {double([$die yMax]) / $micron}]
  set margin [expr {0.01 * ($x1 - $x0)}]
  foreach control {Misc/Instances/Names Misc/Instances/Pins Misc/Instances/Blockages Blockages/*} {
    gui::set_display_controls $control visible false
  }
  foreach control {Layers/* Nets/*} {
    gui::set_display_controls $control visible true
  }
  save_image -width $width \
    -area [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] $out
  puts "Picture of [$block getName]: $out"
}
# The picture is drawn by the GUI alone, in a session that closes when it is done.
gui::show draw false
