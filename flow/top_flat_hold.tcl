source $::env(FLOW_DIR)/top_setup.tcl
source $::env(FLOW_DIR)/top_clock.tcl
source $::env(FLOW_DIR)/top_routing.tcl
source $::env(FLOW_DIR)/top_route_retry.tcl
set input $::env(FLAT_HOLD_INPUT)
set output $::env(FLAT_HOLD_OUTPUT)
read_db $::env(TOP_DIR)/$input.odb

set platform $::env(PLATFORM_DIR)
set reports $::env(TOP_DIR)/reports
set block [ord::get_db_block]
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}

# NETLIST FOR THE FLAT SESSIONS
if {$::env(FLAT_HOLD_STEP) eq "netlist"} {
  write_verilog -remove_cells $physical_only $::env(TOP_DIR)/$input.v
  exit
}

# The repair runs with the functional constraints first. A point that they do not time, such as
# a removal check of the reset synchronizer that only mode shift makes (run r36), is deferred to
# a second run with the shift constraints on the first run's result.
set ::clock_tree_built 1
set mode $::env(FLAT_HOLD_MODE)
read_sdc $::env([string toupper $mode]_SDC)
# scan_en and test_mode are left free, as in the flat hold points; the shift constraints hold
# scan_en on the scan flops' SE pins.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] \
  -filter "lib_pin_name == SE"]
unset_case_analysis [get_ports test_mode]
set_top_wire_rc
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
  read_spef -corner $corner $::env(TOP_DIR)/$input.spef
}
refer_ports_to_fast_mean
set_dont_use $::env(DONT_USE_CELLS)
set_top_global_routing

# FLAT HOLD POINTS
# flow/top_flat_points.tcl lists, from flat timing at FF in each mode, every endpoint under the
# target with the pin where the top can add delay. The delay a pin needs is the largest shortfall
# of its endpoints. Paths that stay inside one partition cannot be mended here and are reported.
set target $::env(FLAT_HOLD_TARGET_PS)
set needs {}
set internal {}
foreach file $::env(FLAT_HOLD_POINTS) {
  set channel [open $file]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  if {![string match "END *" [lindex $lines end]]} {
    error "$file ends before its END line"
  }
  foreach line [lrange $lines 0 end-1] {
    if {[regexp {^POINT (\S+) (\S+) (\S+)$} $line -> slack pin endpoint]} {
      set need [expr {$target - $slack}]
      if {![dict exists $needs $pin] || [dict get $needs $pin] < $need} {
        dict set needs $pin $need
      }
    } elseif {[regexp {^INTERNAL (\S+) (\S+)} $line -> slack endpoint]} {
      if {$slack < 0} {
        dict set internal $endpoint $slack
      }
    } else {
      error "unparsed line in $file: $line"
    }
  }
}

# DELAY ON THE TOP'S SIDE
# A pin's added delay is read as the rise in its own hold slack in this session, which times the
# partitions through their views. That rise is the delay of the top's new cells and wires, which
# flat timing sees alike, whereas the slack itself differs from flat by a few picoseconds. A pin
# gets a buffer at a time until the rise covers its shortfall, and none where its setup slack at
# SS would fall under the floor.
proc pin_slack {pin side} {
  return [get_property $pin slack_$side]
}

set buffer_cell $::env(FLAT_HOLD_BUFFER)
set setup_floor $::env(FLAT_HOLD_SETUP_FLOOR_PS)

# The resizer numbers the names it is given, so the new cells are hold<N>, which the cell-mix
# check counts as hold buffers.
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental

set report [open $reports/${output}.rpt w]
set deferred {}
puts $report [format "%-52s %7s %7s %7s %7s %s" pin need added setup0 setup buffers]
set added_total 0
set unmet {}
foreach pin [lsort -command {apply {{a b} {
  upvar needs needs
  expr {[dict get $needs $a] < [dict get $needs $b] ? 1 : -1}
}}} [dict keys $needs]] {
  set need [dict get $needs $pin]
  set object [get_pins -quiet $pin]
  if {$object eq ""} {
    set object [get_ports -quiet $pin]
  }
  if {$object eq ""} {
    error "no pin $pin in the top"
  }
  set hold0 [pin_slack $object min]
  if {![string is double -strict $hold0] || abs($hold0) > 1e6} {
    if {$mode ne "func"} {
      error "no hold check at $pin in mode $mode"
    }
    dict set deferred $pin $need
    continue
  }
  set setup0 [pin_slack $object max]
  set rise 0.0
  set buffers 0
  while {$rise < $need && $buffers < 4} {
    if {[pin_slack $object max] < $setup_floor + 15.0} break
    lassign [[sta::sta_to_db_pin $object] getAvgXY] found x y
    set net [get_full_name [get_nets -of_objects $object]]
    insert_buffer -buffer_cell $buffer_cell -net $net -load_pins $object \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name hold -net_name flat_hold_net
    incr buffers
    set rise [expr {[pin_slack $object min] - $hold0}]
  }
  incr added_total $buffers
  if {$rise < $need} {
    dict set unmet $pin [expr {$need - $rise}]
  }
  puts $report [format "%-52s %7.2f %7.2f %7.2f %7.2f %d" $pin $need $rise $setup0 [pin_slack $object max] $buffers]
}
puts $report "buffers added $added_total"
set channel [open $::env(FLAT_HOLD_DEFERRED) w]
dict for {pin need} $deferred {
  puts $channel [format "POINT %.2f %s %s" [expr {$target - $need}] $pin $pin]
  puts $report [format "deferred %s, no hold check in mode %s" $pin $mode]
}
puts $channel "END [dict size $deferred]"
close $channel
dict for {pin short} $unmet {
  puts $report [format "unmet %s short by %.2f ps" $pin $short]
}
dict for {endpoint slack} $internal {
  puts $report [format "internal %s %.2f ps, inside one partition" $endpoint $slack]
}

# LEGALIZATION AND ROUTING
# Only the new cells are placed: every start cell is locked around the placement.
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $placed [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement -max_displacement 40
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set touched {}
foreach inst [$block getInsts] {
  if {[dict exists $placed [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
check_placement -verbose
global_connect

puts $report "nets routed again [dict size $touched]"
if {[dict size $touched]} {
  route_with_access_retry $reports/$output
  set violations 0
  set drc [open $reports/${output}_drc.rpt]
  foreach line [split [read $drc] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $drc
  puts $report "router violations $violations"
}
close $report
if {![design_is_routed -verbose]} {
  error "unrouted nets remain"
}
write_db $::env(TOP_DIR)/$output.odb

# EXTRACTION AND NETLIST
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(TOP_DIR)/$output.spef
write_verilog -remove_cells $physical_only $::env(TOP_DIR)/$output.v
