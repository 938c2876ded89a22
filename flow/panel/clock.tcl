# Panel clock tree, then setup and hold repair at both corners

source [file join [file dirname [info script]] setup.tcl]
load_stage_both_corners 3_place
set block [ord::get_db_block]

# Input buffers
# Sign-off wants a buffer behind every input that switches. The clock input is left out.
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_L

# SRAM clock pins
# The tree builder gives macros a tree of their own, which clocks them well apart from
# the registers, so their pins and the clock gates in front of them leave core_clk here
# and join the register tree below.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    set gate [[[$pin getNet] getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      error "[$inst getName]/clk is driven by [$gate getName], not by a clock gate"
    }
    lappend sram_pins [list $pin $gate [$pin getNet]]
    [$gate findITerm CLK] disconnect
    $pin disconnect
  }
}

# Tree
# One LVT buffer size on M5 wires gives about 170 ps of insertion at the slow corner,
# and the branches behind the clock gates are balanced against the free ones.
set tree_buffer BUFx12f_ASAP7_75t_L
estimate_parasitics -placement
clock_tree_synthesis -buf_list $tree_buffer -root_buf $tree_buffer

# SRAMs on the register tree
# Each SRAM gets its own copy of the nearest leaf buffer, so that it reaches the
# registers' insertion. Its clock gate goes ahead of that copy and takes its clock one
# level higher, from the net that feeds the leaf's driver, so that the gate's delay
# stands in for the driver's. Leaves behind a clock gate are passed over, because
# their input is a gated clock.
proc gated {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

set sram_gates {}
foreach entry $sram_pins {
  lassign $entry pin gate gated_net
  lassign [$pin getAvgXY] found x y
  set nearest {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]] || [gated [[$inst findITerm A] getNet]]} {
      continue
    }
    lassign [$inst getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq {} || $distance < $nearest_distance} {
      set nearest $inst
      set nearest_distance $distance
    }
  }
  if {$nearest eq {}} {
    error "no ungated leaf buffer for [[$pin getInst] getName]"
  }
  set sram [[$pin getInst] getName]
  set leaf_net [[$nearest findITerm A] getNet]
  set driver [[$leaf_net getFirstOutput] getInst]
  set tap_net [[$driver findITerm A] getNet]

  $pin connect $leaf_net
  insert_buffer -buffer_cell [[$nearest getMaster] getName] -load_pins [get_pins $sram/clk] \
    -location [list [microns $x] [microns $y]] -buffer_name clkbuf_sram -net_name clknet_sram
  set buffer [[[$pin getNet] getFirstOutput] getInst]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $gated_net
  $gated_net setSigType CLOCK
  lassign [$driver getLocation] driver_x driver_y
  $gate setLocation $driver_x $driver_y
  [$gate findITerm CLK] connect $tap_net

  set register {}
  foreach term [[[$nearest findITerm Y] getNet] getITerms] {
    if {[$term isInputSignal]} {
      set register [[$term getInst] getName]/[[$term getMTerm] getName]
      break
    }
  }
  lappend sram_gates [list $sram $gate $register]
  puts [format "%s: beside %s, %.1f um away, gate clocked from %s" $sram [$nearest getName] \
    [microns $nearest_distance] [$tap_net getName]]
}

# Gate sizes
# Each gate takes the size whose SRAM pin comes closest to the arrival at a register
# of its leaf, at the slow corner. The gates with DC in their name are left out,
# because their 5.7 fF clock pin, against 2.1 fF, slows the tap net.
proc late_arrival {pin} {
  with_output_to_variable text {report_arrival -scene ss -digits 2 $pin}
  if {![regexp {\(core_clk \^\) r [-\d.]+:([-\d.]+)} $text -> late]} {
    error "no core_clk arrival at $pin"
  }
  return $late
}

foreach entry $sram_gates {
  lassign $entry sram gate register
  set best {}
  foreach size {1 2 3 4 5} {
    replace_cell [$gate getName] ICGx${size}_ASAP7_75t_L
    estimate_parasitics -placement
    set offset [expr {[late_arrival $sram/clk] - [late_arrival $register]}]
    if {$best eq {} || abs($offset) < abs($best_offset)} {
      set best $size
      set best_offset $offset
    }
  }
  replace_cell [$gate getName] ICGx${best}_ASAP7_75t_L
  puts [format "%s: ICGx%d, %+.1f ps against %s" $sram $best $best_offset $register]
}
detailed_placement

# Port budgets now count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_repair_constraints
estimate_parasitics -placement
report_clock_arrivals tree
report_corner_slack tree

# Repair
# Hold is repaired with 10 ps in hand at both corners, for the extraction to come and
# for flat timing at the top.
repair_design
repair_timing -setup -setup_margin 0 -skip_pin_swap
repair_timing -hold -hold_margin 10 -skip_pin_swap

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_arrivals repaired
report_corner_slack repaired
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_stage 4_cts
