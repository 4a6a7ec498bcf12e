# Gemshorn-SRC top level: limits from the specification.
# Static IR drop: 1.9% at the top and 0.6% inside a partition, 2.5% in all
# at virus power, which is 3% at 1.2 times virus power. The SRAM Liberty
# carries a placeholder of about 4.1 mW at 1474.56 MHz, so 0.9 mW is added
# to reach the specification's 5 mW per 256x64 at full access.
kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 1.9

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
workload = "test=virus"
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

# Outline, fixed at RTL freeze: four partitions at 64% starting utilization
# in a row with the centre, channels of at most 10 um and a ratio of about
# 7.5:1 gave a die of 124,472 um2; 1% is left for changes that a report or
# review calls for.
[[goal]]
figure = "die_area_um2"
max = 125700
