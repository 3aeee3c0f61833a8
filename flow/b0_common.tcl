source flow/setup.tcl
source flow/reports.tcl
source flow/timing.tcl
source flow/backend_reports.tcl
source flow/b0_route.tcl
source flow/$::env(LEVEL).backend.tcl
set func_sdc constraints/$::env(LEVEL).b0.func.sdc
set shift_sdc constraints/$::env(LEVEL).b0.shift.sdc
file mkdir $out/reports

# CONSTRAINTS
# Functional mode with the scan enable left free, as in the flow, so shift paths are repaired
# for hold as well.
proc read_func_constraints {} {
  global flow_sdc func_sdc
  set flow_sdc $func_sdc
  read_flow_constraints
  set_propagated_clock [all_clocks]
}

# The shift constraints are read over the functional ones, which they replace command for
# command, but for the functional constant on the scan enable port: they hold the scan flops' SE
# pins at 1 and leave the port free, so the functional constant is removed here.
proc scan_enable_pins {} {
  set scan_flops [get_cells -filter "ref_name =~ SDF*" *]
  return [get_pins [lmap cell $scan_flops {string cat [get_full_name $cell] /SE}]]
}

proc read_shift_constraints {} {
  global shift_sdc scan_enable_port
  read_sdc $shift_sdc
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports $scan_enable_port]
}

proc leave_shift_constraints {} {
  unset_case_analysis [scan_enable_pins]
  read_func_constraints
}

# START CELLS
# A0's instances, without fill, as name, master, x, y and orientation, one Tcl list a line, since
# instance names hold escaped brackets.
proc write_start_cells {file} {
  set channel [open $file w]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP)} $master]} continue
    puts $channel [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
  }
  close $channel
}

proc read_start_cells {file} {
  set cells {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[llength $line] != 5} continue
    lassign $line name master x y orient
    dict set cells $name [list $master [list $x $y] $orient]
  }
  close $channel
  return $cells
}

# New cells, and start cells with another master, place or orientation.
proc changed_cells {start_cells} {
  set added {}
  set resized {}
  set moved {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP)} $master]} continue
    if {![dict exists $start_cells $name]} {
      lappend added $inst
      continue
    }
    lassign [dict get $start_cells $name] start_master location orient
    if {$start_master ne $master} {
      lappend resized $inst
    }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      lappend moved $inst
    }
  }
  return [list $added $resized $moved]
}

# FROZEN CLOCK TREE
# Every net that carries a clock, and the cell that drives it, as odb objects.
proc clock_tree {} {
  set cells {}
  set nets {}
  foreach pin [get_pins -quiet -of_objects [get_cells *] -filter "direction == output"] {
    if {![sta::is_clock $pin]} continue
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[$iterm getNet] eq "NULL" || [[$inst getMaster] isBlock]} continue
    dict set cells [$inst getName] $inst
    dict set nets [[$iterm getNet] getName] [$iterm getNet]
  }
  foreach port {clk_sample clk_fabric} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      dict set nets [[$bterm getNet] getName] [$bterm getNet]
    }
  }
  return [list $cells $nets]
}

# MEASUREMENT
# Worst setup at the slow corner, worst hold at the fast one, and the pins over the transition
# limit at either, in both modes.
proc measure_mode {label file} {
  global report_corner hold_corner
  set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $report_corner] max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $hold_corner] min]]
  set hold_failing [sta::endpoint_violation_count min]
  set slew [sta::max_slew_violation_count]
  set channel [open $file a]
  puts $channel [format "%-14s setup %8.2f ps  hold %7.2f ps  hold failing %4d  transition misses %5d" \
    $label $setup $hold $hold_failing $slew]
  close $channel
  return [expr {$setup < 0 || $hold < 0 || $slew > 0}]
}

proc measure {label file} {
  set misses [measure_mode "$label func" $file]
  read_shift_constraints
  incr misses [measure_mode "$label shift" $file]
  leave_shift_constraints
  return $misses
}
