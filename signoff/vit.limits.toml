# Varying iterator: targets from the specification

kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram_256x64 = 2.5

# core clock and scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# shader-buffer read port, east edge
[[timing.port]]
name = ["sh_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# L2 AXI4 read manager, north edge
[[timing.port]]
name = ["l2_*"]
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

# tag stream with in-band configuration, and every other port
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# scan shift at 100 MHz: tester budget of 40% of the period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# four back-to-back full tiles, eight varyings, every plane resident:
# mean cycles between tile-end records on the shader port
[[goal]]
figure = "bench_tile_cycles"
max = 2600

# the same rule for a full tile whose primitives leave every task half full
# (eight vertical strips four pixels wide)
[[goal]]
figure = "bench_strips_tile_cycles"
max = 2600

# outline fixed at RTL freeze: 56% starting utilization at LANES = 4 gives
# a die of 249.86 x 157.68 um
[[goal]]
figure = "die_area_um2"
min = 39390
max = 39400
