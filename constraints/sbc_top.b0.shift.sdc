set_units -time ps -capacitance fF

# CLOCKS
create_clock -name clk_sample -period 10000 [get_ports clk_sample]
create_clock -name clk_fabric -period 10000 [get_ports clk_fabric]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Scan enable is high in shift mode, so every scan flop takes its scan input. The constant goes
# on the flops' SE pins, in the partitions as well when they are read flat, rather than on the
# scan_en port, which also drives the partitions' clock gates: a gate whose SE pin is held
# constant passes no clock in the timer and would leave every register behind it unclocked.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
if {$scan_flops ne ""} {
  # The top's synthesized netlist, which the early constraint check reads, has no scan flops yet.
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
}
# Test mode is high in shift mode, so rst_sample_n bypasses the reset synchronizer.
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
# B0 data limit. OpenSTA takes a -clock_path limit on ideal clock pins only and checks a propagated
# tree against the data figure, so the tree is held to 100 ps here as well.
set_max_transition 100 [current_design]

source /opt/signoff/sdc.tcl
set sample [at_mean_arrival clk_sample]
set fabric [at_mean_arrival clk_fabric]

# SCAN PORTS
# The tester drives and samples the chains at 40% of the shift period. Chain 20 holds the
# top's clk_fabric flops and every other chain is clocked by clk_sample.
set sample_chains {}
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 21} {
  lappend sample_chains "scan_in\[$chain\]"
}
set sample_scan_in [get_ports $sample_chains]
set sample_scan_out [get_ports [string map {scan_in scan_out} $sample_chains]]
set_input_delay {*}$sample -max 4000 $sample_scan_in
set_input_delay {*}$sample -min 0 $sample_scan_in
set_output_delay {*}$sample -max 4000 $sample_scan_out
set_output_delay {*}$sample -min 0 $sample_scan_out
# The scan enable reaches the partitions' clock gates and is timed like the scan inputs.
set_input_delay {*}$sample -max 4000 [get_ports scan_en]
set_input_delay {*}$sample -min 0 [get_ports scan_en]
set_input_delay {*}$fabric -max 4000 [get_ports {scan_in[20]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[20]}]
set_output_delay {*}$fabric -max 4000 [get_ports {scan_out[20]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[20]}]

# RESETS
# With test_mode high, rst_sample_n reaches every clk_sample register directly as its
# synchronous reset, so it is an ordinary tester input here.
set_input_delay {*}$sample -max 4000 [get_ports rst_sample_n]
set_input_delay {*}$sample -min 0 [get_ports rst_sample_n]
set_input_delay {*}$fabric -max 1100 [get_ports rst_fabric_n]
set_input_delay {*}$fabric -min 0 [get_ports rst_fabric_n]

# FUNCTIONAL PORTS
# They carry no shift data but keep their functional budgets, so that they stay timed.
set converter_inputs [get_ports adc*]
set_input_delay {*}$sample -max 450 $converter_inputs
set_input_delay {*}$sample -min 0 $converter_inputs
set wideband_outputs [get_ports wb_*]
set_output_delay {*}$sample -max 500 $wideband_outputs
set_output_delay {*}$sample -min 0 $wideband_outputs
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hready ahb_hwdata[*]}]
set_input_delay {*}$fabric -max 1100 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq}]
set_output_delay {*}$fabric -max 1100 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# CLOCK CROSSINGS
# No chain crosses between the clocks, and the tester may run them from separate channels,
# so they stay asynchronous. Each direction is bounded by one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_sample]
# The clocks are asynchronous, so no hold relation between them exists.
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_sample]
# Same bound in the other direction.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_sample] -to [get_clocks clk_fabric]
# The clocks are asynchronous, so no hold relation between them exists.
set_false_path -hold -from [get_clocks clk_sample] -to [get_clocks clk_fabric]
