# SLEW REPAIR ON EXTRACTED WIRES
# The long hops over the band channels cannot take a repeater, so repair_design on the routed
# top added buffers that landed in the channels, moved their neighbours and sent a thousand
# nets back to the router, some of which came back on detours (a 88 um hop routed at 190 um).
# Here only the drivers of the pins over the target are resized, up a ladder of buffers or
# inverters, with the extracted wires left as they are. Returns the number of cells resized.
set ::slew_buffer_ladder {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L
  BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set ::slew_inverter_ladder {INVx1_ASAP7_75t_L INVx2_ASAP7_75t_L INVx3_ASAP7_75t_L INVx4_ASAP7_75t_L
  INVx5_ASAP7_75t_L INVx6_ASAP7_75t_L INVx8_ASAP7_75t_L INVx11_ASAP7_75t_L INVx13_ASAP7_75t_L}

proc slew_violating_pins {target_ps} {
  set pins {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $target_ps} continue
    lappend pins $pin
  }
  return $pins
}

proc upsize_slew_drivers {target_ps {steps 3}} {
  set resized 0
  set drivers {}
  foreach pin [slew_violating_pins $target_ps] {
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  foreach name [dict keys $drivers] {
    set cell [get_cells $name]
    if {[[sta::sta_to_db_inst $cell] isDoNotTouch]} continue
    set master [get_property $cell ref_name]
    foreach ladder [list $::slew_buffer_ladder $::slew_inverter_ladder] {
      set index [lsearch -exact $ladder $master]
      if {$index < 0} continue
      set new [lindex $ladder [expr {min([llength $ladder] - 1, $index + $steps)}]]
      if {$new ne $master} {
        replace_cell $cell $new
        incr resized
      }
    }
  }
  return $resized
}
