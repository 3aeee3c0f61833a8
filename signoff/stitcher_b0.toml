include = "signoff/stitcher.limits.toml"
design = "designs/stitcher.json"

# B0 is an ECO on A0's routed database, so the synthesized netlist stays A0's.
[files]
synth = "build/stitcher/synth.v"
odb = "build/stitcher/b0/final.odb"
gds = "build/stitcher/b0/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/stitcher.b0.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stitcher.b0.shift.sdc"]

# PORT BUDGETS
# Every port is registered next to its pin, and the partition takes half the period on each side.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# The partition is tested where it stands in the top's bench, which holds all three SRAM kinds.
[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[allow]]
what = "unread_input"
names = ["reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no stitcher register is wider than 24 bits, so the top byte of the shared write data is not read"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis; the RTL ties scan_out low"

# B0 ECO
# Clock tree, pins and outline stay as in A0, and the logic changes only by sizes and buffers.
[frozen]
start = "build/stitcher/final.odb"
keep = ["clock_tree", "pins", "pin_order", "outline", "logic"]

# At most 3% of A0's standard cells may move: 56,100 cells in A0's final database, without
# taps, fill, decaps and macros.
[[goal]]
figure = "cells_moved"
max = 1683
