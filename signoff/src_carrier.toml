include = "signoff/src_carrier.limits.toml"
design = "designs/src_carrier.json"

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
