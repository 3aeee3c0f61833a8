source $::env(FLOW_DIR)/top_setup.tcl
source $::env(FLOW_DIR)/top_clock.tcl
read_db $::env(TOP_DIR)/grt.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_top_wire_rc
set_propagated_clock [all_clocks]

set platform $::env(PLATFORM_DIR)
set reports $::env(TOP_DIR)/reports

if {![grt::have_routes]} {
  error "grt.odb holds no global routes"
}

# HOLD REPAIR ON GLOBAL ROUTES
# Hold is repaired once on the global routes, after the balancing of the grt stage and in a
# session of its own (the resizer stopped with EST-0104 when it ran after the balancing in the
# same session). The passes on the extracted wires then add few buffers, and route again few
# nets: with all hold repair there, about a thousand nets went back to the router and some came
# back on long detours over the slew limit.
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_DIR)/top_routing.tcl
source $::env(FLOW_DIR)/top_clock_spacing.tcl
set_top_global_routing
estimate_parasitics -global_routing
refer_ports_to_fast_mean
repair_timing -hold -hold_margin 5 -verbose
global_route -start_incremental
detailed_placement -max_displacement 40
global_route -end_incremental
check_placement -verbose
global_connect

# DETAILED ROUTE
# The keep-out's obstructions keep M1 to M5 out of it, and the router stays within M2 to M7.
# The padding buffers of the global-route balancing get the clock spacing here.
puts "clock nets with double spacing: [apply_clock_spacing]"
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $reports/drt_drc.rpt -droute_end_iter 64 -verbose 1

# ANTENNAS
set antenna_nets [check_antennas -report_file $reports/drt_antennas.rpt]
if {$antenna_nets > 0} {
  repair_antennas -iterations 5
  detailed_route -output_drc $reports/drt_drc.rpt -droute_end_iter 64 -verbose 1
  check_antennas -report_file $reports/drt_antennas_repaired.rpt
}

set violations 0
if {[file exists $reports/drt_drc.rpt]} {
  set channel [open $reports/drt_drc.rpt]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $channel
}
set channel [open $reports/drt_summary.rpt w]
puts $channel "router violations $violations"
close $channel
if {![design_is_routed -verbose]} {
  error "unrouted nets remain"
}

# The database is written ahead of extraction, which drops the router's patches, and the hold
# repair on the extracted wires starts from it in a session of its own.
write_db $::env(TOP_DIR)/drt.odb

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(TOP_DIR)/drt.spef
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(TOP_DIR)/drt.v
foreach corner {ss ff} {
  read_spef -corner $corner $::env(TOP_DIR)/drt.spef
}
report_boundary_arrivals $reports/drt_boundary.rpt
