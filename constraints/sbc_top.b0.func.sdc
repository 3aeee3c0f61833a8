set_units -time ps -capacitance fF

# CLOCKS
create_clock -name clk_sample -period 1000 [get_ports clk_sample]
create_clock -name clk_fabric -period 2500 [get_ports clk_fabric]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Scan enable is low in functional mode, so every scan flop captures its functional input.
set_case_analysis 0 [get_ports scan_en]
# Test mode is low in functional mode, so the reset synchronizer drives the sample reset.
set_case_analysis 0 [get_ports test_mode]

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

# CONVERTER INPUTS (clk_sample)
set sample [at_mean_arrival clk_sample]
set converter_inputs [get_ports adc*]
set_input_delay {*}$sample -max 450 $converter_inputs
set_input_delay {*}$sample -min 0 $converter_inputs

# WIDEBAND OUTPUT (clk_sample)
set wideband_outputs [get_ports wb_*]
set_output_delay {*}$sample -max 500 $wideband_outputs
set_output_delay {*}$sample -min 0 $wideband_outputs

# AHB-LITE (clk_fabric)
set fabric [at_mean_arrival clk_fabric]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hready ahb_hwdata[*]}]
set_input_delay {*}$fabric -max 1100 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq}]
set_output_delay {*}$fabric -max 1100 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# HRESETn is released on a clk_fabric edge and used directly as a synchronous reset.
set_input_delay {*}$fabric -max 1100 [get_ports rst_fabric_n]
set_input_delay {*}$fabric -min 0 [get_ports rst_fabric_n]

# SCAN PORTS
# The tester uses the scan ports only in shift mode. Here they keep half a period of their
# chain's clock on each side, as the partitions' ports do, for hold and the port budgets. Chain 20 holds the top's clk_fabric
# flops, every other chain clk_sample.
set sample_chains {}
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 21} {
  lappend sample_chains "scan_in\[$chain\]"
}
set sample_scan_in [get_ports $sample_chains]
set sample_scan_out [get_ports [string map {scan_in scan_out} $sample_chains]]
set_input_delay {*}$sample -max 500 $sample_scan_in
set_input_delay {*}$sample -min 0 $sample_scan_in
set_output_delay {*}$sample -max 500 $sample_scan_out
set_output_delay {*}$sample -min 0 $sample_scan_out
set_input_delay {*}$fabric -max 1250 [get_ports {scan_in[20]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[20]}]
set_output_delay {*}$fabric -max 1250 [get_ports {scan_out[20]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[20]}]
# The tester drives scan_in and samples scan_out only in shift mode, at the 10 ns shift
# clock. In functional mode scan_in reaches nothing but scan inputs that scan_en holds
# deselected, and scan_out is left unobserved, so setup on these ports is not checked at the
# functional period. The partitions' own scan arcs already take half a period each, which a
# route across the die cannot add to. Hold stays checked.
set_false_path -setup -from [get_ports scan_in*]
# Same for the scan outputs.
set_false_path -setup -to [get_ports scan_out*]

# SAMPLE RESET
# An input delay with no clock marks rst_sample_n as driven from outside, and the bound
# below times it.
set_input_delay 0 [get_ports rst_sample_n]
# rst_sample_n is asserted asynchronously with no relation to any clock. The bound lets it
# reach both asynchronous stages of the reset synchronizer and the fabric side's ready
# synchronizer within one clk_sample period, and the synchronizers resolve the release.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_sample_n]
# An asynchronous input has no hold relation, because the synchronizers absorb any arrival.
set_false_path -hold -from [get_ports rst_sample_n]

# CLOCK CROSSINGS
# Every path between the two clocks ends in a two-flop synchronizer, or in a register that
# loads held data only after the synchronized request or acknowledge level has passed both
# stages, two receiving edges after it left with the data. A bound of one clk_sample period
# keeps each held bit settled well before its qualifying level is seen.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_sample]
# The clocks are asynchronous, so no hold relation between them exists.
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_sample]
# Same bound for the acknowledge, ready, alarm and read data paths into the fabric side.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_sample] -to [get_clocks clk_fabric]
# The clocks are asynchronous, so no hold relation between them exists.
set_false_path -hold -from [get_clocks clk_sample] -to [get_clocks clk_fabric]
