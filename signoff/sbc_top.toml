include = "signoff/sbc_top.limits.toml"
design = "designs/sbc_top.json"

# The partitions' views; an early run before the partitions are routed points these at the
# stand-in abstracts (-D band_views=... -D stitcher_views=...).
[vars]
band_views = "build/band_channel/views"
stitcher_views = "build/stitcher/views"

[files]
synth = "build/sbc_top/synth.v"
odb = "build/sbc_top/final.odb"
gds = "build/sbc_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sbc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sbc_top.shift.sdc"]

# PORT BUDGETS BEYOND THE SPECIFICATION'S
# rst_fabric_n is HRESETn, released on a clk_fabric edge, so it takes the AHB-Lite budget.
[[timing.port]]
name = ["rst_fabric_n"]
modes = ["func"]
input_ns = [0.0, 1.1]

# Scan ports keep half a period in functional mode, as the partitions' ports do.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Shift mode keeps the functional budgets at the 10 ns tester clock, and the tester gives the
# scan, scan enable and reset pins 4 ns.
[[timing.port]]
name = ["adc*"]
modes = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["wb_*"]
modes = ["shift"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["ahb_*", "irq", "rst_fabric_n"]
modes = ["shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

[[timing.port]]
name = ["scan_in*", "scan_out*", "rst_sample_n", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[macro]]
name = "band_channel"
lef = "$band_views/band_channel.lef"
gds = "build/band_channel/final.gds"
lib = { slow = "$band_views/band_channel_slow.lib", fast = "$band_views/band_channel_fast.lib", typical = "$band_views/band_channel_typical.lib" }

[[macro]]
name = "stitcher"
lef = "$stitcher_views/stitcher.lef"
gds = "build/stitcher/final.gds"
lib = { slow = "$stitcher_views/stitcher_slow.lib", fast = "$stitcher_views/stitcher_fast.lib", typical = "$stitcher_views/stitcher_typical.lib" }

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the top's own chains stitched after synthesis; the RTL ties scan_out[21:20] low"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "HTRANS[0] only tells SEQ from NONSEQ and BUSY from IDLE; the slave takes every burst beat as a single transfer and BUSY as IDLE, so HTRANS[1] alone decides whether a transfer starts"

# CLOCK CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.u_ack_sync.d[0]", "u_ahb.u_busy_sync.d[0]", "u_reg_master.u_req_sync.d[0]", "u_band*.alarm", "u_stitcher.alarm"]
reason = "the request, busy and acknowledge levels of the four-phase handshake and the partitions' alarm levels, each one bit through sbc_sync2"

[[crossing]]
scheme = "reset"
from = ["rst_sample_n"]
to = ["u_reset_sync.stage1", "u_reset_sync.stage2", "u_ahb.u_ready_sync.stage1"]
reason = "rst_sample_n is asserted asynchronously into the reset synchronizer's two asynchronous stages, and through them as the not-ready level into the fabric side's ready synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync.stage2"]
reason = "the reset synchronizer's asynchronous output reaches the fabric side only as the not-ready level, through the ready synchronizer"

[[crossing]]
scheme = "qualified"
from = ["req_addr", "req_wdata", "req_write", "req_select"]
reason = "the fabric side holds address, data, direction and partition select stable from before it raises the request level until the acknowledge returns; the sample side loads them only after the request has passed u_reg_master.u_req_sync"

[[crossing]]
scheme = "qualified"
from = ["sample_rdata"]
reason = "the sample side holds the read data from before it raises the acknowledge level until the next request; the fabric side loads it only after the acknowledge has passed u_ahb.u_ack_sync"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "the tester holds the scan inputs in functional mode and drives them only in shift mode"
