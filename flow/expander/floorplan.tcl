# Top floorplan: panels around the spine, unit regions, taps, power grid and pins

source [file join [file dirname [info script]] setup.tcl]
load_netlist $top
set block [ord::get_db_block]

# Outline
# Two rows of four panels, the north row mirrored so that every panel's pins face the
# spine. Channels are 10 um, rounded up so that each column starts on a 0.432 um step,
# the common pitch of the sites and of M1 to M5, which keeps the panel pins on the
# top's tracks.
set panel_master [[ord::get_db] findMaster panel]
set panel_width [microns [$panel_master getWidth]]
set panel_height [microns [$panel_master getHeight]]
set channel 10.0
set spine_height 20.0
set die_margin 4.32
set core_margin 1.08
set column_step 0.432
set row_height 0.27

set column_pitch [snap_up [expr {$panel_width + $channel}] $column_step]
set channel [expr {$column_pitch - $panel_width}]
set die_width [expr {2 * $die_margin + 3 * $column_pitch + $panel_width}]
set spine_height [snap_up $spine_height [expr {2 * $row_height}]]
set die_height [snap_up [expr {2 * $die_margin + 2 * $panel_height + $spine_height}] [expr {2 * $row_height}]]
set die_width [snap_up $die_width $column_step]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set south_row_y $die_margin
set spine_bottom [expr {$die_margin + $panel_height}]
set spine_top [expr {$spine_bottom + $spine_height}]
set north_row_y $spine_top

puts [format "Top outline: die %.3f x %.3f um (%.2f:1), panels %.3f x %.3f um, channels %.3f um,\
  spine %.3f um from y %.3f" $die_width $die_height [expr {$die_width / $die_height}] \
  $panel_width $panel_height $channel $spine_height $spine_bottom]

# Panels
# u_panel0 to u_panel3 are the south row from west to east, u_panel4 to u_panel7 the
# north row, mirrored about the x axis.
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$die_margin + $column * $column_pitch}]
  place_macro -macro_name u_panel$column -location [list $x $south_row_y] -orientation R0 -exact
  place_macro -macro_name u_panel[expr {$column + 4}] -location [list $x $north_row_y] -orientation MX -exact
}

# Taps
# Row pieces under 14 um are dropped, which leaves the channels between panels and the
# strips beside the outer panels plain: no tap could serve a cell there.
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x 1.08 -halo_width_y 1.08 -row_min_width 14

# Power grid
# Spine rows get the panel's rails and straps. M7, M8 and M9 straps run over the whole
# die, M7 dropping onto the panels' M6 pins, with VDD and VSS pins on M9. Via cut pitches
# on M6 to M7 and M8 to M9 keep to the cut spacing that pdngen's defaults break.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M3 -width 0.09 -spacing 0.162 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M3 M6}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The core grid's straps keep the pitch of the core, not of the panel columns, so one
# can fall just outside a panel's edge. A strap there, and the via stack that ends a
# crossing strap on it, sit closer to the panel's blockage than the wide-metal spacing
# allows. The halo around each panel is twice the widest such spacing on the layers
# that the panel blocks, which leaves room for the line-end rules too.
set blocked_layers {}
foreach obstruction [$panel_master getObstructions] {
  set layer [$obstruction getTechLayer]
  if {[$layer getType] eq "ROUTING"} {
    lappend blocked_layers $layer
  }
}
set blocked_layers [lsort -unique $blocked_layers]
set grid_spacing 0
foreach layer $blocked_layers {
  set grid_spacing [expr {max($grid_spacing, [$layer getSpacing [dbu 0.288] 0])}]
}
set panel_halo [microns [expr {2 * $grid_spacing}]]
define_pdn_grid -name panel -macro -cells panel -voltage_domains CORE -halo [lrepeat 4 $panel_halo]
add_pdn_connect -grid panel -layers {M6 M7} -cut_pitch 0.078

pdngen

# Every supply shape outside a panel, on a layer that the panels block, must keep its
# spacing from the panel. Vias are taken at their full outline on both of their metal
# layers. Shapes over a panel are the vias onto its own supply pins.
set close_shapes 0
set panel_insts [lsearch -all -inline -exact -index 1 [lmap inst [$block getInsts] {list $inst [[$inst getMaster] getName]}] panel]
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
        set layers [list [$via getBottomLayer] [$via getTopLayer]]
      } else {
        set layers [list [$shape getTechLayer]]
      }
      set width [expr {min([$shape getDX], [$shape getDY])}]
      foreach entry $panel_insts {
        set box [[lindex $entry 0] getBBox]
        set gap_x [expr {max([$box xMin] - [$shape xMax], [$shape xMin] - [$box xMax])}]
        set gap_y [expr {max([$box yMin] - [$shape yMax], [$shape yMin] - [$box yMax])}]
        set gap [expr {max($gap_x, $gap_y)}]
        foreach layer $layers {
          if {$gap >= 0 && [lsearch -exact $blocked_layers $layer] >= 0 && $gap < [$layer getSpacing $width 0]} {
            incr close_shapes
            puts [format "%s %s shape at (%.3f, %.3f) is %.3f um from %s" [$net getName] [$layer getName] \
              [microns [$shape xMin]] [microns [$shape yMin]] [microns $gap] [[lindex $entry 0] getName]]
          }
        }
      }
    }
  }
}
puts [format "Power grid: halo %.3f um around %d panels, %d supply shapes too close to a panel" \
  $panel_halo [llength $panel_insts] $close_shapes]
if {$close_shapes > 0} {
  error "$close_shapes supply shapes break the spacing to a panel"
}

# Pins
# Inputs from the fronthaul side and the register port enter on the west edge beside the
# spine, outputs leave on the east edge. core_clk sits at the south end of the west edge.
place_pin -pin_name core_clk -layer M4 -location [list 0 [expr {$core_margin + 1.0}]] -force_to_die_boundary

set west_groups {
  {scan_en scan_in* scan_out*}
  {core_rst_n reg_rst_n reg_clk}
  {weight_in_data* weight_in_valid weight_in_ready}
  {reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*}
}
set east_groups {
  {weight_out0_data* weight_out0_valid weight_out0_ready}
  {weight_out1_data* weight_out1_valid weight_out1_ready}
}
set pin_reach 20.0
place_pin_groups $west_groups left [expr {$spine_bottom - $pin_reach}] [expr {$spine_top + $pin_reach}]
place_pin_groups $east_groups right [expr {$spine_bottom - $pin_reach / 2}] [expr {$spine_top + $pin_reach / 2}]
place_pins -hor_layers M4 -ver_layers M5

# Scan flops
source $flow_dir/common/scan_swap.tcl

# Unit regions along the spine
# The units at the ends and in the middle of the data flow are fenced into their
# stretch of the spine: parser, register port and reset synchronizers at the west end,
# merge and the count of vectors in flight in the middle, output stage at the east end.
# Broadcast relays, reset relays and read issue are left free.
# Stretches are fractions of the core width and must not overlap, because the
# legalizer gives each region its own rows.
#
# The crossbar's registers on the panel side of a column (capture, valid, ready and
# owner) join the stretch over that column's bank pins, about 72 um into each panel.
# The west stretch reaches about 13 um past column 0's bank pins, so that the captures
# drawn to those pins can spread east of them instead of piling up against its edge:
# west, middle and east for columns 0, 1 and 3, and a stretch of its own for column 2.
# The run to the merge then starts from a register, not from a panel pin under the
# panel's output budget. Data and valid registers are numbered column first, then
# output, so column c holds data bits 56c to 56c + 55, valid bits 2c and 2c + 1, and
# the ready and owner bits of panels c and c + 4.
set spine_places {
  west    {^u_weight_parser[./]|^u_register_port[./]|^u_reset_control[./](u_\w+_sync[./]|stretch_)|^u_panel_crossbar/(capture_data\[(\d|[1-4]\d|5[0-5])\]|capture_valid\[[01]\]|(ready_capture|owner)\[[04]\])}  0.00 0.21
  middle  {^u_panel_crossbar[./](merge_|gen_merge|pending|drained)|^u_panel_crossbar/(capture_data\[(5[6-9]|[6-9]\d|10\d|11[01])\]|capture_valid\[[23]\]|(ready_capture|owner)\[[15]\])}  0.42 0.58
  column2 {^u_panel_crossbar/(capture_data\[(11[2-9]|1[2-5]\d|16[0-7])\]|capture_valid\[[45]\]|(ready_capture|owner)\[[26]\])}  0.64 0.72
  east    {^u_panel_crossbar[./]gen_buffer|^u_panel_crossbar/(capture_data\[(16[89]|1[7-9]\d|2[01]\d|22[0-3])\]|capture_valid\[[67]\]|(ready_capture|owner)\[[37]\])}  0.86 1.00
}

# Synthesis keeps the names of registers and modules alone, so a unit also takes the
# unnamed gates that feed its cells from within the same module, up to the nearest
# registers. Groups are filled after the scan swap, which replaces every flop.
set core_width [expr {$die_width - 2 * $core_margin}]
foreach {place pattern from to} $spine_places {
  set region [odb::dbRegion_create $block spine_$place]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [dbu [expr {$core_margin + $from * $core_width}]] [dbu $spine_bottom] \
    [dbu [expr {$core_margin + $to * $core_width}]] [dbu $spine_top]
  set group [odb::dbGroup_create $region spine_$place]

  set members [insts_matching $pattern]
  while {$members ne {}} {
    set inst [lindex $members end]
    set members [lrange $members 0 end-1]
    if {[$inst getGroup] ne "NULL"} {
      continue
    }
    $group addInst $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach driver [$net getITerms] {
        set source [$driver getInst]
        set master [$source getMaster]
        if {[$driver isOutputSignal] && [$source getModule] eq [$inst getModule] && [$master getType] eq "CORE"
            && ![$master isSequential] && [$source getGroup] eq "NULL"} {
          lappend members $source
        }
      }
    }
  }
  puts [format "Unit %s: %d instances from %.2f to %.2f of the spine" $place [llength [$group getInsts]] $from $to]
}

write_stage 2_floorplan
