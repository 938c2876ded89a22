# SRAM clock-gating ECO on the released panel (release 1.1)
#
# Each SRAM's clock passes a clock gate that its chip enable opens. The gate goes ahead
# of the SRAM's own clock buffer (clkbuf_sram), never in its place, and takes its clock
# one level higher in the tree: from the net that feeds the buffer's driver. The gate's
# delay then stands in for that driver's, so the SRAM pin keeps its arrival. No other
# cell moves or goes, and only the nets whose pins change are routed again.

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1

# The released panel is read from its own folder, and everything is written to this one.
set eco_dir $build_dir
set build_dir $::env(FROZEN_DIR)
load_stage_both_corners 6_final
read_spef $build_dir/6_final.spef
set build_dir $eco_dir
report_corner_slack released

set block [ord::get_db_block]
set db [ord::get_db]

# Gate cell of each SRAM, by its wrapper
# Each is sized so that the gate and its wire take what the driver it passes over took,
# at the slow, typical and fast corner alike, and was chosen on the routed layout. The
# gates with DC in their name are left out, because their 5.7 fF clock pin, against
# 2.1 fF, slows the tap net and every register behind it.
set gate_masters {
  u_calibrate/u_table       ICGx5_ASAP7_75t_L
  u_beam_buffer/u_bank0     ICGx2_ASAP7_75t_L
  u_beam_buffer/u_bank1     ICGx1_ASAP7_75t_L
  u_output_bank/u_bank0     ICGx3_ASAP7_75t_L
  u_output_bank/u_bank1     ICGx3_ASAP7_75t_L
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]

# The SRAMs, found by query: every block instance of the panel
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
if {[llength $srams] != [dict size $gate_masters]} {
  error "found [llength $srams] SRAMs, and the gate table names [dict size $gate_masters]"
}

# Arrival of a clock pin, late, in ps, at one scene
proc clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 2 $pin}
  if {![regexp {\(core_clk \^\) r [-\d.]+:([-\d.]+)} $text -> late]} {
    error "no core_clk arrival at $pin"
  }
  return $late
}

set scenes [lmap scene [sta::scenes] {$scene name}]
foreach sram $srams {
  foreach scene $scenes {
    set released([$sram getName],$scene) [clock_arrival [$sram getName]/clk $scene]
  }
  set buffer_net [[[[[$sram findITerm clk] getNet] getFirstOutput] getInst] findITerm A]
  set driver_pin [[[[$buffer_net getNet] getFirstOutput] getInst] getName]/A
  foreach scene $scenes {
    set released($driver_pin,$scene) [clock_arrival $driver_pin $scene]
  }
}

# Fill goes first, so that the gates find free sites. Clock nets keep to the layers of
# the panel's own tree.
set_routing_layers -signal $signal_layers -clock $clock_layers
remove_fillers
global_route -start_incremental

set new_cells {}
set touched_nets {}
set gates {}
foreach sram $srams {
  set name [$sram getName]
  set wrapper [file dirname $name]
  if {![dict exists $gate_masters $wrapper]} {
    error "no gate cell is named for $name"
  }

  # The SRAM's own buffer, its driver, and the net above that driver
  set sram_net [[$sram findITerm clk] getNet]
  set buffer [[$sram_net getFirstOutput] getInst]
  if {![string match */clkbuf_sram* [$buffer getName]] || ![string match BUFx12f* [[$buffer getMaster] getName]]} {
    error "$name/clk is driven by [$buffer getName], not by its clkbuf_sram buffer"
  }
  set buffer_net [[$buffer findITerm A] getNet]
  set driver [[$buffer_net getFirstOutput] getInst]
  set tap_net [[$driver findITerm A] getNet]
  set enable_net [[$sram findITerm ce_in] getNet]

  # Gate and its tie, started on the driver that the gate stands in for, so that the
  # tap net gains only a short branch and keeps its arrival at the other sinks
  set master [$db findMaster [dict get $gate_masters $wrapper]]
  set gate [odb::dbInst_create $block $master $wrapper/u_clock_gate/u_icg]
  set tie [odb::dbInst_create $block $tie_master $wrapper/u_clock_gate/tie_test_enable]
  if {$gate eq "NULL" || $tie eq "NULL"} {
    error "the clock gate of $wrapper exists already"
  }
  lassign [$driver getLocation] x y
  $gate setLocation $x $y
  $tie setLocation [expr {$x - [$tie_master getWidth]}] $y
  foreach inst [list $gate $tie] {
    $inst setPlacementStatus PLACED
    lappend new_cells $inst
  }

  set gated_net [odb::dbNet_create $block $wrapper/gated_clk]
  set test_net [odb::dbNet_create $block $wrapper/u_clock_gate/test_enable]
  $gated_net setSigType CLOCK
  if {[$buffer_net getNonDefaultRule] ne "NULL"} {
    $gated_net setNonDefaultRule [$buffer_net getNonDefaultRule]
  }
  [$tie findITerm L] connect $test_net
  [$gate findITerm SE] connect $test_net
  [$gate findITerm ENA] connect $enable_net
  [$gate findITerm CLK] connect $tap_net
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $gated_net
  [$gate findITerm GCLK] connect $gated_net

  lappend touched_nets $tap_net $buffer_net $enable_net $gated_net $test_net
  lappend gates [list $name $gate $buffer $driver $tap_net]
  puts [format "Gate %s: %s ahead of %s, clocked from %s (the input of %s)" $name \
    [$master getName] [$buffer getName] [$tap_net getName] [$driver getName]]
}
global_connect

# Placement of the new cells alone
# Every other cell is locked for the legalization, so that only the gates and ties move.
set unlocked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend unlocked $inst
  }
}
detailed_placement
foreach inst $unlocked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Routes of every net whose pins changed are laid anew.
foreach net [lsort -unique $touched_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
estimate_parasitics -global_routing
report_corner_slack eco_global_route

detailed_route -output_drc $build_dir/route_drc.rpt
check_antennas

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose

# Final database, then its checks and timing on extracted wires
write_stage 6_final

set wiring_faults [check_wiring]
set antenna_faults [check_antennas]
drt::check_drc -output_file $build_dir/final_drc.rpt
set stream [open $build_dir/final_drc.rpt]
set drc_faults [regexp -all {violation type} [read $stream]]
close $stream
puts "Panel after the gating ECO: $drc_faults DRC, $wiring_faults wiring and $antenna_faults antenna faults"
if {$drc_faults + $wiring_faults + $antenna_faults > 0} {
  error "the panel after the gating ECO has faults"
}

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef
report_clock_arrivals eco_final
report_corner_slack eco_final
report_check_types -max_slew -max_capacitance -max_fanout -violators

# SRAM clock pins before and after, the gate's lead, and the enable's gating check
foreach entry $gates {
  lassign $entry name gate buffer driver tap_net
  foreach scene $scenes {
    set after [clock_arrival $name/clk $scene]
    set gate_clock [clock_arrival [$gate getName]/CLK $scene]
    puts [format "SRAM clock %s %s: released %.2f, gated %.2f ps (%+.2f), gate clock %.2f ps, %.2f ps ahead" \
      $name $scene $released($name,$scene) $after [expr {$after - $released($name,$scene)}] \
      $gate_clock [expr {$after - $gate_clock}]]
  }
  set driver_pin [$driver getName]/A
  foreach scene $scenes {
    puts [format "Tap %s %s: released %.2f, gated %.2f ps" $driver_pin $scene $released($driver_pin,$scene) \
      [clock_arrival $driver_pin $scene]]
  }
  report_checks -scene ss -to [$gate getName]/ENA -digits 1 -format end
}
