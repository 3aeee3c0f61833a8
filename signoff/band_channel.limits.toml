kind = "block"
kit = "asap7"
cells = 50000                      # twice the estimate of 25,000

[limits]
ir_drop_pct = 1.0                  # partition share of the 3% per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[timing]
max_slew_ns = 0.150                # data

[[timing.clock]]
name = ["clk_sample"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.005, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.030]

[power]
macro_mw = { fakeram7_128x64 = 3.0, fakeram7_64x28 = 1.5 }

# Outline: twice as tall as wide at 54% utilization; the bounds keep utilization within about
# one point of it on the frozen cell area.
[[goal]]
figure = "die_area_um2"
min = 9900.0
max = 10250.0
