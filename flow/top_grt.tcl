source $::env(FLOW_DIR)/top_setup.tcl
source $::env(FLOW_DIR)/top_clock.tcl
source $::env(FLOW_DIR)/top_routing.tcl
source $::env(FLOW_DIR)/top_clock_spacing.tcl
source $::env(FLOW_DIR)/top_slew.tcl
read_db $::env(TOP_DIR)/cts.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_top_wire_rc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set reports $::env(TOP_DIR)/reports

# LAYERS
set_top_global_routing

# CLUSTERED REPEATERS
# The placement's repair buffers the long buses every 100 um along their Steiner trees, many of
# them over a partition, and legalization then pulls those into the nearest channel, where they
# stand in runs a few microns apart. In run r19 the two worst hops at SS (band 0's transport to
# the stitcher and band 0's ready flag to the sample read register) each passed five BUFx3 or
# BUFx5 within 10 um, about 20 ps apiece. A repair buffer that a buffer within 5 um drives
# alone is removed here, before any wire exists; repair_design below buffers again whatever
# then needs it.
set cluster [ord::microns_to_dbu 5.0]
set clustered {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(place|wire|rebuffer)[0-9]+$} [$inst getName]]} continue
  if {![string match BUFx* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
  set net [[$inst findITerm A] getNet]
  if {$net eq "NULL"} continue
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {[llength $drivers] != 1 || $loads != 1 || [llength [$net getBTerms]]} continue
  set driver [lindex $drivers 0]
  if {![string match BUFx* [[$driver getMaster] getName]]} continue
  lassign [$driver getLocation] x0 y0
  lassign [$inst getLocation] x1 y1
  if {abs($x1 - $x0) + abs($y1 - $y0) < $cluster} {
    lappend clustered [$inst getName]
  }
}
foreach name $clustered {
  remove_buffers $name
}
puts "clustered repeaters removed: [llength $clustered]"

# GLOBAL ROUTE
puts "clock nets with double spacing: [apply_clock_spacing]"
utl::teeFileBegin $reports/grt_congestion.rpt
global_route -congestion_iterations 30 -verbose -congestion_report_file $reports/grt_congestion_map.rpt
utl::teeFileEnd
estimate_parasitics -global_routing
refer_ports_to_fast_mean
report_boundary_arrivals $reports/grt_boundary_pre_repair.rpt

# REPAIR
# Parasitics come from the global routes, and each repair is legalized and its nets routed again.
# The repeater spacing set at placement stays: a 100 um limit here added about 1,600 buffers
# whose incremental routing alone took over ten minutes.
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement -max_displacement 40
global_route -end_incremental

# Hold waits for the balancing below and for the extracted wires of the route stage: repaired
# here, ahead of the balancing, it put over 640 buffers on the transport registers against a
# boundary skew that the balancing is there to remove.
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -verbose
# When repair_timing finds no violation, the resizing below left the estimator with changes
# that it had not taken in, and the balancing stopped with EST-0104. A slew pass here opens
# and closes the estimator's window first.
repair_design -slew_margin 20 -cap_margin 20

# The hops over the band channels take no repeater, and repair_design left their drivers as
# small as BUFx2 with 120 to 150 ps estimated at the far end, which extraction then read 35 to
# 45% higher (up to 216 ps). Their drivers are resized here, four steps up the ladder, where
# the global-route estimate is over 100 ps, so that the extracted slew stays under the 150 ps
# limit. A second estimate in this session stopped the resizer with EST-0104, so it is one pass.
puts "drivers resized where the estimate is over 100 ps: [upsize_slew_drivers 100.0 4]"
global_route -start_incremental
detailed_placement -max_displacement 40
utl::teeFileBegin $reports/grt_congestion_final.rpt
global_route -end_incremental -congestion_report_file $reports/grt_congestion_map_final.rpt
utl::teeFileEnd
check_placement -verbose
global_connect

# BOUNDARY BALANCING ON GLOBAL ROUTES
# The routed clock nets are slower than the tree's estimate near the logic region, so the
# boundary registers are balanced again on the global routes, one round each because every
# round reroutes incrementally. This comes after repair, because the resizer stopped with
# EST-0104 when it ran after the balancing in the same session.
unset_dont_touch [get_cells clkpad_*]
detailed_placement -max_displacement 40
balance_clock_sinks clk_sample 1 5.0 1.6 global_routing
trim_clock_sinks clk_sample 1 4.0 1.6 global_routing
set_dont_touch [get_cells clkpad_*]
global_connect

estimate_parasitics -global_routing
report_boundary_arrivals $reports/grt_boundary.rpt
write_db $::env(TOP_DIR)/grt.odb
