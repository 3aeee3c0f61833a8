set_units -time ps -capacitance fF

# CLOCK
create_clock -name clk_sample -period 10000 [get_ports clk_sample]
set_clock_uncertainty -setup 30 [get_clocks clk_sample]
set_clock_uncertainty -hold 10 [get_clocks clk_sample]

# MODE
# Shift mode holds the scan enable high at every scan flop, so each loads its scan input. The
# constant goes on the flops' SE pins rather than on the scan_en port, which also drives the
# clock gates' test enables: a gate whose SE pin is held constant passes no clock in the timer
# and would leave every register behind it unclocked. The port stays an input with its budget.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]

# ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
# B0 data limit. OpenSTA takes a -clock_path limit on ideal clock pins only and checks a propagated
# tree against the data figure, so the tree is held to 100 ps here as well.
set_max_transition 100 [current_design]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The overlap buffers have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_sample]
set half_period 5000

# band buses
set band_buses [get_ports {band*_i[*] band*_q[*] band*_valid}]
set_input_delay {*}$outside -max $half_period $band_buses
set_input_delay {*}$outside -min 0 $band_buses

# phasors
set phasors [get_ports {phasor*_cos[*] phasor*_sin[*]}]
set_output_delay {*}$outside -max $half_period $phasors
set_output_delay {*}$outside -min 0 $phasors

# wideband output
set wideband [get_ports {wb_i[*] wb_q[*] wb_valid}]
set_output_delay {*}$outside -max $half_period $wideband
set_output_delay {*}$outside -min 0 $wideband

# register bus
set register_in [get_ports {reg_valid reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$outside -max $half_period $register_in
set_input_delay {*}$outside -min 0 $register_in
set register_out [get_ports {reg_ready reg_rdata[*] alarm}]
set_output_delay {*}$outside -max $half_period $register_out
set_output_delay {*}$outside -min 0 $register_out

# reset and test
set control [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -max $half_period $control
set_input_delay {*}$outside -min 0 $control
set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max $half_period $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
