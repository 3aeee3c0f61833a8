set root [file normalize [file dirname [info script]]/..]
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set corner $::env(POINTS_CORNER)
set output $::env(POINTS_OUTPUT)

suppress_msg 1212
suppress_msg 1111

# LIBRARIES
# One corner a session, as the partitions' views are written.
set suffix [dict get {slow SS fast FF} $corner]
foreach tag {L R SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${tag}VT_${suffix}_nldm_*.lib*] {
      if {[string match *250407* $lib]} continue
      read_liberty $lib
    }
  }
}
set macros {}
foreach level {band_channel stitcher} {
  source $root/flow/$level.cfg.tcl
  lappend macros {*}$synth_macros
}
foreach macro [lsort -unique $macros] {
  read_liberty $lib_dir/$macro.lib
}

# FLAT NETLIST AND PARASITICS
read_verilog $::env(POINTS_BAND_NETLIST)
read_verilog $::env(POINTS_STITCHER_NETLIST)
read_verilog $::env(POINTS_TOP_NETLIST)
link_design sbc_top
read_spef $::env(POINTS_TOP_SPEF)
set partitions {u_band0 BAND u_band1 BAND u_band2 BAND u_band3 BAND u_stitcher STITCHER}
foreach {instance kind} $partitions {
  read_spef -path $instance $::env(POINTS_${kind}_SPEF)
}

# CONSTRAINTS
# The scan enable is left free, as in the flow's own hold repair, so that one session times the
# functional and the shift paths through every scan flop and clock gate: the functional
# constraints hold it on its port and the shift constraints on the scan flops' SE pins.
set ::clock_tree_built 1
read_sdc $::env(POINTS_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] \
  -filter "lib_pin_name == SE"]

# HOLD POINTS
# For every endpoint under the target, the pin where the top can add delay: the endpoint itself
# when it is a top register, else the partition pin where the path enters the partition. A path
# that starts and ends inside one partition has no such pin and is listed as internal. A path's
# pins run from its endpoint back through its startpoint into the launch clock's tree, so the
# walk stops at the startpoint: an internal path otherwise left the partition by its clock pin.
proc top_leaf {pin} {
  return [expr {[string first / [file dirname $pin]] < 0}]
}

set target $::env(POINTS_TARGET_PS)
set channel [open $output w]
set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $target -sort_by_slack]
foreach end $ends {
  set slack [sta::time_sta_ui [$end slack]]
  set endpoint [get_full_name [$end pin]]
  set pins [lmap point [[$end path] pins] {get_full_name $point}]
  set fix ""
  if {[top_leaf $endpoint]} {
    set fix $endpoint
  } else {
    set partition [lindex [split $endpoint /] 0]
    set start [get_full_name [get_property $end startpoint]]
    set inside ""
    foreach pin $pins {
      if {![string match $partition/* $pin]} break
      set inside $pin
      if {$pin eq $start} break
    }
    if {$inside ne "" && $pin ne $inside} {
      set net [get_full_name [get_nets -of_objects [get_pins $inside]]]
      set fix $partition/[string range $net [string length $partition/] end]
    }
  }
  if {$fix eq ""} {
    puts $channel [format "INTERNAL %.2f %s %s" $slack $endpoint [join $pins ,]]
  } else {
    puts $channel [format "POINT %.2f %s %s" $slack $fix $endpoint]
  }
}
puts $channel "END [llength $ends]"
close $channel
