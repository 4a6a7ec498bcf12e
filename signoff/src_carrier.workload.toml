# Drop map of the partition on the sustained workload
# The locked limits run power on the virus, so this configuration restates
# them with the bench's workload run instead. It serves only --only
# power,ir for the map, and signs nothing off. The SRAMs keep the addition
# for full access.
kind = "block"
kit = "asap7"
cells = 140000
design = "designs/src_carrier.json"

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
workload = "test=workload"
macro_mw.fakeram7_64x256 = 4.9

[[timing.clock]]
name = "clk"
modes = ["func", "capture"]
period_ns = 0.6782
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]


[files]
synth = "build/src_carrier/synth/src_carrier.v"
def = "build/src_carrier/flow/results/6_final.def"
gds = "build/src_carrier/flow/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/src_carrier.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/src_carrier.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/src_carrier.capture.sdc"]

# Port budgets
# Every port is registered on both sides of the boundary. The top takes 400
# ps of the cycle for its register and wire, and the partition the rest.
[[timing.port]]
name = "*"
modes = ["func", "capture"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for its scan flop and stitches the chains"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no synchronizer to bypass; the port keeps the interface common to both levels"
