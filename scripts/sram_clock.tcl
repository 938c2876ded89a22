# SRAM clock pins of both levels at one corner: arrival, the gate's enable check and input hold

source [file join [file dirname [info script]] flat_design.tcl]

# Values in ps, one line a SRAM
# A pin with no arrival or slack stops the run, so that the comparison never misses one.
proc value_ps {object property} {
  set value [get_property $object $property]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    error "[get_full_name $object] has no $property"
  }
  return [format %.2f $value]
}

set srams [get_cells -hierarchical -filter "ref_name =~ fakeram*" *]
if {[llength $srams] != 40} {
  error "expected 40 SRAMs, found [llength $srams]"
}
foreach sram [lsort [lmap cell $srams {get_full_name $cell}]] {
  set clock_pin [get_pins $sram/clk]
  set arrival [format %.2f [get_property $clock_pin arrival_max_rise]]

  # Worst hold slack over the SRAM's data, address and control inputs
  set hold {}
  foreach pin [get_pins $sram/*] {
    if {[get_property $pin direction] eq "input" && [get_name $pin] ne "clk"} {
      lappend hold [value_ps $pin slack_min]
    }
  }
  set hold [lindex [lsort -real $hold] 0]

  # The clock gate ahead of the SRAM's buffer, where there is one
  set wrapper [file dirname $sram]
  set gate [get_cells -quiet $wrapper/u_clock_gate/u_icg]
  if {$gate eq ""} {
    puts [format "SRAM %s arrival %s hold %s gate none" $sram $arrival $hold]
  } else {
    set gate_clock [format %.2f [get_property [get_pins $wrapper/u_clock_gate/u_icg/CLK] arrival_max_rise]]
    set enable_setup [value_ps [get_pins $wrapper/u_clock_gate/u_icg/ENA] slack_max]
    puts [format "SRAM %s arrival %s hold %s gate %s clock %s enable_setup %s" $sram $arrival $hold \
      [get_property $gate ref_name] $gate_clock $enable_setup]
  }
}
puts "SRAM clock pins at $corner: [llength $srams]"
