source $::env(FLOW_DIR)/top_setup.tcl
source $::env(FLOW_DIR)/top_clock.tcl
read_db $::env(TOP_DIR)/place.odb
read_sdc $::env(FUNC_SDC)
set_top_wire_rc
set_dont_use $::env(DONT_USE_CELLS)
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

set block [ord::get_db_block]
set reports $::env(TOP_DIR)/reports

# CLOCK TREE
# The long branches cross the partitions on M6 and M7, where the tree is estimated. Each
# partition clock pin is a sink whose insertion delay comes from its view. Tree buffers that
# land over a partition are legalized into the channels before anything is measured.
repair_clock_inverters
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable -sink_clustering_size 20 \
  -sink_clustering_max_diameter 50 -repair_clock_nets -apply_ndr none
puts "tree buffers moved toward their loads: [place_tree_buffers]"
detailed_placement -max_displacement 40

# BOUNDARY BALANCING
# The tree builder puts the partition clock pins on a tree of their own and balances it only
# roughly against the registers. Partition registers (pin plus view latency), transport and
# register-bus registers are brought within a few picoseconds of the latest of them here, at SS
# and FF, ahead of timing repair. The padding buffers are kept from repair.
set_propagated_clock [all_clocks]
puts "clock legs split: [split_clock_legs 70.0]"
estimate_parasitics -placement
report_boundary_arrivals $reports/cts_boundary_tree.rpt
balance_clock_sinks clk_sample 8 5.0 1.6

# TIMING AFTER THE TREE
# The port budgets count from the registers' mean clock arrival, so the constraints are read
# again once the tree is in.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_propagated_clock [all_clocks]

# REPAIR
# Slew is repaired to 120 ps and hold to 5 ps over the limits at SS and FF together. Repeaters
# that the slew repair adds move the tree's neighbours, so the balance is checked once more
# before timing repair.
estimate_parasitics -placement
refer_ports_to_fast_mean
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 100
detailed_placement -max_displacement 40
balance_clock_sinks clk_sample 3 5.0 1.6
trim_clock_sinks clk_sample 6 4.0 1.6
estimate_parasitics -placement
report_boundary_arrivals $reports/cts_boundary_balanced.rpt
set_dont_touch [get_cells clkpad_*]
repair_timing -setup -hold -hold_margin 5 -repair_tns 100 -verbose

# LEGALIZATION
detailed_placement -max_displacement 40
check_placement -verbose
global_connect

estimate_parasitics -placement
report_boundary_arrivals $reports/cts_boundary.rpt
write_db $::env(TOP_DIR)/cts.odb
