kind = "block"
kit = "asap7"
cells = 38000                      # twice the estimate of 19,000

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
macro_mw = { fakeram_256x64 = 4.0 }

# Outline: 3:2 wide at 52% utilization; the bounds keep utilization within about one point of
# it on the frozen cell area.
[[goal]]
figure = "die_area_um2"
min = 18850.0
max = 19550.0
