source $::env(FLOW_DIR)/top_setup.tcl
source $::env(FLOW_DIR)/top_clock.tcl
source $::env(FLOW_DIR)/top_routing.tcl
source $::env(FLOW_DIR)/top_slew.tcl
source $::env(FLOW_DIR)/b0_route.tcl
set mode $::env(B0_MODE)
set out $::env(TOP_DIR)
set reports $out/reports
set platform $::env(PLATFORM_DIR)
file mkdir $reports

# INPUT
# The functional pass starts from A0's finished top, whose partition edge strips were removed
# before it was written, so they are laid again for the router. The shift pass reads its result.
if {$mode eq "func"} {
  read_db $::env(START_DIR)/final.odb
  set spef $::env(START_DIR)/final.spef
  set block [ord::get_db_block]
  add_partition_edge_strips $block
  remove_fillers
} else {
  read_db $out/eco_func.odb
  set spef $out/eco_func.spef
  set block [ord::get_db_block]
}

# CONSTRAINTS
# The partitions are timed by their B0 views, which the session's libraries name.
set ::clock_tree_built 1
if {$mode eq "shift"} {
  read_sdc $::env(SHIFT_SDC)
} else {
  read_sdc $::env(FUNC_SDC)
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
}
set_top_wire_rc
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}
refer_ports_to_fast_mean
set_dont_use $::env(DONT_USE_CELLS)
# Registers keep their masters, so no clock pin moves.
set_dont_use [get_lib_cells {DFF* DHL* DLL*}]
set_top_global_routing

# FROZEN CLOCK TREE
# Clock nets and the buffers and inverters on them are untouchable, the padding buffers among
# them, so the slew ladder and the resizer pass them by.
set clock_cells 0
set clock_nets {}
foreach pin [get_pins -quiet -of_objects [get_cells *] -filter "direction == output"] {
  if {![sta::is_clock $pin]} continue
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {[$iterm getNet] eq "NULL" || [[$inst getMaster] isBlock]} continue
  dict set clock_nets [[$iterm getNet] getName] [$iterm getNet]
  if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr clock_cells
  }
}
foreach port {clk_sample clk_fabric} {
  set bterm [$block findBTerm $port]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    dict set clock_nets [[$bterm getNet] getName] [$bterm getNet]
  }
}
dict for {name net} $clock_nets {
  $net setDoNotTouch 1
}
puts "b0: $clock_cells clock buffers and inverters held"

# REPAIR
# Data pins over 90 ps have their buffer and inverter drivers resized up the ladder, as in A0's
# routed passes and for the same reason (repair_design on the routed top moves the channels'
# cells and detours the long hops). Setup is repaired only if that cost any, and hold to the
# top's own 5 ps margin in both passes.
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental
if {$mode eq "func"} {
  puts "b0: slew drivers resized [upsize_slew_drivers 90.0]"
}

# The resizer estimates the nets that it changes from the placement, and every other net keeps
# its extracted parasitics; without that source it takes the wire-load model. The estimate must
# follow the start of the incremental route and the ladder's resizing (EST-0104 otherwise).
estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}
if {$mode eq "func" && [sta::worst_slack_scene [sta::find_scene ss] max] < 0} {
  repair_timing -setup -repair_tns 100 -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -verbose
}
repair_timing -hold -hold_margin 5 -skip_pin_swap -skip_gate_cloning -verbose

# LEGALIZATION
# Only new and resized cells are legalized; every other cell is locked around the placement.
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
check_placement -verbose

# ROUTING
# Every net on a new, resized or moved cell is routed again, clock nets aside.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && \
      [dict get $placed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $clock_nets [$net getName]]} continue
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
global_connect
set channel [open $reports/b0_$mode.rpt w]
puts $channel "nets routed again [dict size $touched]"
if {[dict size $touched]} {
  set drc_report $reports/b0_${mode}_drc.rpt
  puts $channel "routes restarted on DRT-1231 [route_again_on_access $drc_report $reports/b0_${mode}_drt.log 64]"
  set violations 0
  set drc [open $drc_report]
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

# The finish stage reads eco.odb; the strips stay in until then.
set result [expr {$mode eq "func" ? "eco_func" : "eco"}]
write_db $out/$result.odb

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$result.spef
foreach corner {ss ff} {
  read_spef -corner $corner $out/$result.spef
}
report_boundary_arrivals $reports/b0_boundary_$mode.rpt
set channel [open $reports/b0_$mode.rpt a]
foreach {corner side label} {ss max setup ff min hold} {
  puts $channel [format "%s %s worst slack %.2f ps" $label $corner \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]]
}
puts $channel "input pins over 100 ps: [llength [slew_violating_pins 100.0]]"
close $channel
