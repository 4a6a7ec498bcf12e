# Drop map of the top on the sustained workload
# The locked limits run power on the virus, so this configuration restates
# them with the top bench's workload run instead. It serves only --only
# power,ir for the map, and signs nothing off. The SRAMs keep the addition
# for full access. The make rule that runs it adds each partition copy's
# power from the partition's own workload run.
kind = "block"
kit = "asap7"
cells = 50000
design = "design.json"
include = ["signoff/gemshorn_src.bumps.toml"]

[limits]
ir_drop_pct = 1.9

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
workload = "test=workload"
macro_mw.fakeram_256x64 = 0.9

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func", "capture"]
period_ns = 0.6782
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "apb_clk"
modes = ["func", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# Ports
[[timing.port]]
name = "ddc*"
modes = ["func", "capture"]
input_ns = [0.0, 0.240]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "pilot*"
modes = ["func", "capture"]
input_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "fft_*"
modes = ["func", "capture"]
output_ns = [0.0, 0.270]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "apb_p*"
modes = ["func", "capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func", "capture"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Throughput and loop latency, from the top bench
[[goal]]
figure = "bench_carrier_msps"
min = 1966.08

[[goal]]
figure = "bench_loop_latency_cycles"
max = 32

[files]
synth = "build/gemshorn_src/synth/gemshorn_src.v"
def = "build/gemshorn_src/flow/results/6_final.def"
gds = "build/gemshorn_src/flow/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gemshorn_src.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gemshorn_src.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/gemshorn_src.capture.sdc"]

# Port budgets that the specification leaves open
# BIST status takes the FFT bus's budget.
[[timing.port]]
name = "mbist_*"
modes = ["func", "capture"]
output_ns = [0.0, 0.27]

# Macros
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "src_carrier"
lef = "build/src_carrier/views/src_carrier.lef"
gds = "build/src_carrier/views/src_carrier.gds"
# One timing view a corner, as the flow writes them. With the slow view in
# the typical corner's place, the routed top missed hold at TT by 18 ps on
# 82 paths into the copies' DDC pins.
lib = { slow = "build/src_carrier/views/src_carrier_slow.lib", typical = "build/src_carrier/views/src_carrier_typ.lib", fast = "build/src_carrier/views/src_carrier_fast.lib" }

# APB inputs that no register reads
# Registers are word-aligned, the widest field is 25 bits, and the bridge
# starts each access in the setup phase and raises apb_pready only in the
# access phase, so it needs no apb_penable.
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable", "apb_pwdata[25]", "apb_pwdata[26]",
         "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "byte-offset address bits, data bits above the widest register field, and the access-phase strobe, which the bridge does not need"

# Crossings
[[crossing]]
scheme = "other"
from = ["rst_n", "apb_rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses both reset synchronizers, so that the tester drives the resets directly"

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
modes = ["func"]
reason = "each reset passes a two-flop synchronizer in its own domain, both edges"

[[crossing]]
scheme = "synchroniser"
from = ["mbist_start"]
reason = "an outside pin whose rising edge starts BIST; synchronized at the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.req", "u_apb_bridge.ack", "bridge_rst_n"]
reason = "the bridge's request and acknowledge, and the core reset as seen by the bridge"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.hold_addr", "u_apb_bridge.hold_wdata", "u_apb_bridge.hold_write", "u_apb_bridge.u_read_hold.q"]
reason = "held while the request or acknowledge is high, and loaded only behind the synchronized handshake"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_carrier*.scan_in"]
reason = "outside shift scan_en leaves every scan input unselected, and the partitions' chains start at their scan_in pins"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for its scan flop and stitches the chains"

# The bump feed points that the top's power grid step wrote
[[rebuilt]]
committed = "signoff/gemshorn_src.bumps.toml"
built = "build/gemshorn_src/flow/results/power_sources.toml"
