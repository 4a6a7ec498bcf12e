# Carrier partition: limits from the Gemshorn-SRC specification.
# The hierarchy shares the static IR-drop limit: 3% per rail at 1.2 times
# virus power is 2.5% at virus power, split as 0.6% in the partition
# (its power pins to its cells) and 1.9% at the top (bumps to the
# partition pins). The SRAM Liberty carries a placeholder of about 4.1 mW
# at 1474.56 MHz, so 4.9 mW is added to reach the specification's 9 mW
# per 64x256 at full access.
kind = "block"
kit = "asap7"
cells = 140000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
workload = "test=virus"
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

# Outline, fixed at RTL freeze: the core starts at 64% utilization of the
# scan netlist and its macros, which gave a die of 20,981 um2; 1% is left
# for changes that a report or review calls for.
[[goal]]
figure = "die_area_um2"
max = 21200
