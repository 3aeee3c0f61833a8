source $::env(FLOW_DIR)/top_setup.tcl
source $::env(FLOW_DIR)/top_clock.tcl
source $::env(FLOW_DIR)/top_routing.tcl
source $::env(FLOW_DIR)/top_route_retry.tcl
source $::env(FLOW_DIR)/top_slew.tcl
# The first pass reads the balanced detailed route (flow/top_route_balance.tcl) and repairs with the functional constraints and
# scan_en free. The second reads its result and repairs with the shift constraints, where
# rst_sample_n meets the reset synchronizer's removal checks.
set pass_input [expr {$::env(HOLD_MODE) eq "shift" ? "route" : "balance"}]
read_db $::env(TOP_DIR)/$pass_input.odb
set ::clock_tree_built 1
if {$::env(HOLD_MODE) eq "shift"} {
  read_sdc $::env(SHIFT_SDC)
} else {
  read_sdc $::env(FUNC_SDC)
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
}
set_top_wire_rc
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
  read_spef -corner $corner $::env(TOP_DIR)/$pass_input.spef
}
refer_ports_to_fast_mean
set_dont_use $::env(DONT_USE_CELLS)
set_top_global_routing

set platform $::env(PLATFORM_DIR)
set reports $::env(TOP_DIR)/reports
set block [ord::get_db_block]

# REPAIR ON EXTRACTED WIRES
# Extracted wires differ from the global-route estimate by a few picoseconds at the boundary
# registers, so the functional pass repairs setup on them first, for the register-bus read
# paths that cross the die, and then hold with the same margin. Only the nets of new, moved or
# resized cells lose their wires and are routed again.
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental

# Long routed nets came out over the slew limit at their repeaters' inputs, so the functional
# pass resizes their drivers before setup repair (flow/top_slew.tcl gives the reason for not
# using repair_design here). Padding the early boundary groups here on the extracted wires was
# tried and left the spread at 65 ps while the band-bus hop from band 0 lost 71 ps, so the clock
# is left as routed. The buffer-removal move crashed the resizer on the routed top (signal 11 in
# its slew estimate after removal), so it is left out of the setup repair.
if {$::env(HOLD_MODE) eq "func"} {
  set resized [upsize_slew_drivers 130.0]
  puts "slew drivers resized: $resized"
  repair_timing -setup -repair_tns 100 -skip_buffer_removal -verbose
}
repair_timing -hold -hold_margin 5 -verbose

# Only new and resized cells are legalized: the others are locked around the placement, since
# each one it moves sends its nets back to the router, and the incremental global route gave
# some of those long hops detours of twice their length.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict get $placed $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement -max_displacement 40
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && \
      [dict get $placed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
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

set channel [open $reports/route_hold_$::env(HOLD_MODE).rpt w]
puts $channel "nets routed again after hold repair [dict size $touched]"
if {[dict size $touched]} {
  route_with_access_retry $reports/route_hold_$::env(HOLD_MODE)
  set violations 0
  set drc [open $reports/route_hold_$::env(HOLD_MODE)_drc.rpt]
  foreach line [split [read $drc] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $drc
  puts $channel "router violations $violations"
}
close $channel
if {![design_is_routed -verbose]} {
  error "unrouted nets remain"
}
write_db $::env(TOP_DIR)/route.odb

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(TOP_DIR)/route.spef
foreach corner {ss ff} {
  read_spef -corner $corner $::env(TOP_DIR)/route.spef
}
report_boundary_arrivals $reports/route_boundary_$::env(HOLD_MODE).rpt
