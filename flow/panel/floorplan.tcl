# Panel floorplan: outline, memories, taps, power grid and pins

source [file join [file dirname [info script]] setup.tcl]
load_netlist $top

# Outline
# Fixed at RTL freeze. It was sized for the scan netlist's cells and memories at 53%
# (3,521.5 um2 of cells, each flop at its scan twin's area, and 1,272.9 um2 of
# memories), as 352 rows by 95.202 um. The row count is even, so that both edges
# carry the same rail once the north row of panels is mirrored.
set utilization 0.53
set core_margin 1.08
set core_width 95.202
set row_count 352
set row_height 0.27
set site_width 0.054
set core_height [expr {$row_count * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

lassign [netlist_areas] cell_area macro_area
puts [format "Panel outline: cells %.1f um2, memories %.1f um2, core %.3f x %.3f um (%d rows),\
  die %.3f x %.3f um, utilization %.1f%%" $cell_area $macro_area $core_width $core_height \
  $row_count $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
set utilization_now [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {abs($utilization_now - $utilization) > 0.01} {
  error "the netlist fills the frozen outline to [format %.1f [expr {100 * $utilization_now}]]%, not 53%"
}

# Memories
# Each memory stands on a core edge with its pin side (west in R0) toward the logic:
# output banks in the northeast corner beside the bank pins, beam banks in the northwest
# corner, the calibration table in the southwest corner on the far edge. Their y stays
# on the M4 pitch so that the memory pins lie on tracks. A pair of banks stands two tracks
# apart, because the memories' M4 obstructions count as wide metal, which keeps 72 nm
# from other metal.
set pin_track 0.048
set halo_pin_side 4.32
set halo_other_side 2.16

set output_banks [lsort [insts_matching {u_output_bank[./]u_bank[01][./]u_macro$}]]
set beam_banks [lsort [insts_matching {u_beam_buffer[./]u_bank[01][./]u_macro$}]]
set calibration [insts_matching {u_calibrate[./]u_table[./]u_macro$}]

set y $core_top
foreach inst $output_banks {
  lassign [master_size $inst] width height
  set y [snap_down [expr {$y - $height}] $pin_track]
  place_macro -macro_name [$inst getName] -orientation R0 -exact \
    -location [list [snap_down [expr {$core_right - $width}] $site_width] $y]
  set y [expr {$y - 2 * $pin_track}]
}

set y $core_top
foreach inst $beam_banks {
  lassign [master_size $inst] width height
  set y [snap_down [expr {$y - $height}] $pin_track]
  place_macro -macro_name [$inst getName] -location [list $core_left $y] -orientation MY -exact
  set y [expr {$y - 2 * $pin_track}]
}

place_macro -macro_name [$calibration getName] -orientation MY -exact \
  -location [list $core_left [snap_up $core_bottom $pin_track]]

# Taps
# Rows stop short of the memories by the halos, which leaves room for the wires that fan
# out of the memory pins. The pin-side width applies to both sides, which costs nothing
# because the backs of the memories touch the core edge.
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo_pin_side -halo_width_y $halo_other_side

# Power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M3 -width 0.09 -spacing 0.162 -pitch 10.8 -offset 2.7
# M5 straps stand at half the M6 pitch, because a 64x28 memory is only 6 um tall and
# meets one M6 strap of each supply, whose vias onto M5 carry all of its current.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M3 M6}
add_pdn_connect -grid core -layers {M5 M6}

# The memories' supply pins run east-west on M4 and join the M5 straps above them.
define_pdn_grid -name memory -macro -cells $memory_masters -voltage_domains CORE \
  -halo [list $halo_other_side $halo_other_side $halo_other_side $halo_other_side]
add_pdn_connect -grid memory -layers {M4 M5}

pdngen

# Pins
# Every signal pin is on the spine edge (north), in data-flow groups from west to east:
# broadcast over the beam banks and table access, core_clk in the middle, then reset,
# identity, scan and the output bank up to the output memories.
set pin_left $core_left
set pin_right [expr {[microns [[[lindex $output_banks 0] getBBox] xMin]] - $halo_pin_side}]
set pin_middle [snap_down [expr {$die_width / 2}] $pin_track]

place_pin -pin_name core_clk -layer M5 -location [list $pin_middle $die_height] -force_to_die_boundary

set west_groups {
  {beam_valid beam_data* beam_credit}
  {cfg_valid cfg_write cfg_addr* cfg_wdata* cfg_done cfg_rdata*}
}
set east_groups {
  {rst_n panel_id* scan_en scan_in* scan_out*}
  {bank_read bank_ready bank_valid bank_data*}
}
place_pin_groups $west_groups top $pin_left [expr {$pin_middle - 1.0}]
place_pin_groups $east_groups top [expr {$pin_middle + 1.0}] $pin_right
place_pins -hor_layers M4 -ver_layers M5

# Scan flops
source $flow_dir/common/scan_swap.tcl

write_stage 2_floorplan
