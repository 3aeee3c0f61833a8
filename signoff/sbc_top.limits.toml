kind = "block"
kit = "asap7"
cells = 18000                      # twice the top's own estimate of 9,000

[limits]
ir_drop_pct = 2.0                  # top share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[timing]
max_slew_ns = 0.150                # data

[[timing.clock]]
name = ["clk_sample"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.005, 0.030]

[[timing.clock]]
name = ["clk_fabric"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.005, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.030]

[[timing.port]]
name = ["adc*"]
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = ["wb_*"]
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["ahb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 1.100]
output_ns = [0.0, 1.100]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_wb_samples_per_cycle"   # FIGURE wb_samples_per_cycle from the workload run
min = 1.0

# Outline: the partitions, channels of at most 12 um and the keep-out.
[[goal]]
figure = "die_area_um2"
max = 84000.0
